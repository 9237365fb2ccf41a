set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl

read_db $::env(PLACED_DB)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)
read_sdc $func_sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
# delay cells for hold, which the platform bars with the other weak cells
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Every port that switches must meet a buffer first, so data inputs that reach logic
# directly and outputs driven straight from a flop get one at the pin, kept through the
# repairs by dont_touch.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {$input != [$iterm isOutputSignal] &&
        ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block port_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$input} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "cts: $port_buffers ports buffered"
if {$port_buffers > 0} {
  set_dont_touch [get_cells port_buffer_*]
}
global_connect
detailed_placement

# The SRAM clock pins leave the net before the tree is built and join the register
# tree after it. Built as sinks, they get a tree of their own that runs well ahead of the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# tree on M5 wires, balanced within a skew bound
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 40 -max_slew 45 -apply_ndr half

# the nets of a tree, through buffers and inverters but not clock gates
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}

proc leaf_drivers {root} {
  set drivers {}
  foreach net [tree_nets $root] {
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return $drivers
}

# rising clock arrival of a pin at the slow corner, midway between early and late
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# the nets above a leaf buffer, nearest first, up to the root of the tree
proc feeds {driver} {
  set nets {}
  while {$driver ne "" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] && [llength $nets] < 4} {
    set net [[$driver findITerm A] getNet]
    lappend nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  return $nets
}

estimate_parasitics -placement
set flop_times {}
foreach clock_pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[string match SDF* [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
    set time [arrival $clock_pin clk]
    if {$time ne ""} {
      lappend flop_times $time
    }
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]

# Each SRAM gets a buffer of its own beside its clock pin, fed from the level of the tree
# above its nearest leaf that brings the clock closest to 10 ps ahead of the mean of the
# flops. The lead takes part of the 50 ps hold of the SRAM pins off the hold repair. It
# grows once routed, and an aim of 25 ps ended at 75 ps of skew against the 80 ps limit.
set macro_lead 10.0
set macro_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set leaves [dict create]
set index 0
foreach entry $macro_clocks {
  lassign $entry pin net
  if {![dict exists $leaves $net]} {
    dict set leaves $net [leaf_drivers $net]
  }
  lassign [pin_place $pin] pin_x pin_y
  set nearest ""
  set best 1e18
  foreach driver [dict get $leaves $net] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the tree on [$net getName] for [[$pin getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  set leaf [odb::dbNet_create $block macro_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  set macro_box [[$pin getInst] getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + 1200}]
  } else {
    set x [expr {[$macro_box xMin] - 1200 - [$macro_buffer getWidth]}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED

  set target [expr {$flop_mean - $macro_lead}]
  set chosen ""
  set best 1e18
  foreach feed [feeds $nearest] {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set time [arrival $pin clk]
    [$buffer findITerm A] disconnect
    if {$time ne "" && abs($time - $target) < $best} {
      set best [expr {abs($time - $target)}]
      set chosen $feed
      set chosen_time $time
    }
  }
  if {$chosen eq ""} {
    error "no level of the tree clocks [[$pin getInst] getName]"
  }
  [$buffer findITerm A] connect $chosen
  puts [format "cts: %s clocked from %s at %.1f ps, flops at %.1f ps on average" \
    [[$pin getInst] getName] [$chosen getName] $chosen_time $flop_mean]
  incr index
}
global_connect
detailed_placement
source [file dirname [info script]]/scan_order.tcl
write_db $results/tree.odb

# port budgets follow the tree
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

proc report_stage {label} {
  global reports
  set file [open $reports/$label.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set line [format "%s %s %s: worst slack %.1f ps, tns %.1f ps" $label $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      puts $file $line
      puts "cts: $line"
    }
  }
  close $file
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $reports/$label.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $reports/$label.rpt
}

report_clock_skew > $reports/clock.rpt
report_clock_latency >> $reports/clock.rpt
report_stage tree

# setup at the slow corner, hold at the fast one with a margin
set hold_margin 5
repair_timing -setup
if {$::env(GATE_SKEW)} {
  source [file dirname [info script]]/gate_skew.tcl
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
report_stage func

# Hold is repaired in the shift mode too, where scan_en and scan_mode are high and the
# chains and the reset bypass carry the data. The shift constraints set the same objects,
# so reading them over the functional ones gives that mode, and the functional file read
# again brings the first back.
read_sdc $shift_sdc
report_stage shift
repair_timing -hold -hold_margin $hold_margin
read_sdc $func_sdc
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_stage final

write_db $results/snoop_filter_slice.odb
write_def $results/snoop_filter_slice.def
