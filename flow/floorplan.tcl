set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}
source $flow_dir/libraries.tcl

read_verilog $::env(NETLIST)
link_design snoop_filter_slice

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# area after scan swap
set cell_area 0.0
set macro_area 0.0
set tag_ways {}
set buffer_halves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    switch $name {
      fakeram7_2048x39 { lappend tag_ways $inst }
      fakeram7_64x256 { lappend buffer_halves $inst }
    }
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
if {[llength $tag_ways] != 8 || [llength $buffer_halves] != 2} {
  error "expected 8 tag ways and 2 buffer halves, found [llength $tag_ways] and [llength $buffer_halves]"
}

# macro outlines and the least heights of the bands beside the tag band
set way_master [$db findMaster fakeram7_2048x39]
set way_width [expr {double([$way_master getWidth]) / $dbu}]
set way_height [expr {double([$way_master getHeight]) / $dbu}]
set buffer_master [$db findMaster fakeram7_64x256]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set halo 1.08
set south_least [expr {$buffer_height + 4 * $halo}]
set north_least 24.0

# The outline is fixed at RTL freeze: 52% starting utilization of the frozen netlist, rounded
# to whole rows and sites. A later netlist keeps it, and may fill it up to the limit below.
set core_width 281.232
set core_height 248.40
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$core_height < $way_height + $south_least + $north_least} {
  error "core height of $core_height um is below the tag band and its neighbours"
}
if {$utilization > 0.60} {
  error [format "cells and macros fill %.1f%% of the fixed core" [expr {100.0 * $utilization}]]
}
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# bands: south for the buffer and the memory queue, north for the host ports, in the ratio
# of the 55 and 30 um that the architecture plans
set channel 14.0
set spare_height [expr {$core_height - $way_height}]
set south_band [expr {max([snap [expr {0.65 * $spare_height}] 2.16], [snap_up $south_least 2.16])}]
set tag_bottom [expr {$margin + $south_band}]

# columns: dma ingress, west ways, centre, east ways, ring; the centre takes three fifths of
# what the ways leave, since it holds the tracker and the decision
set group_width [expr {4 * $way_width + 2 * $channel}]
set spare_width [expr {$core_width - 2 * $group_width}]
if {$spare_width < 30.0} {
  error "core of $core_width um leaves $spare_width um beside the ways"
}
set west_column [expr {0.2 * $spare_width}]
set centre_column [expr {0.6 * $spare_width}]
set west_group [expr {$margin + $west_column}]
set east_group [expr {$west_group + $group_width + $centre_column}]
puts [format "floorplan: south band %.2f, north band %.2f, dma column %.2f, centre column %.2f um" \
  $south_band [expr {$spare_height - $south_band}] $west_column $centre_column]

# ways in facing pairs: MY with its pins east, a channel, R0 with its pins west
proc place_pair {left right x y width channel} {
  set left_x [snap_up $x 0.108]
  set right_x [snap_up [expr {$left_x + $width + $channel}] 0.108]
  place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
  return [expr {$right_x + $width}]
}

set tag_ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tag_ways]
set x $west_group
foreach {left right} [lrange $tag_ways 0 3] {
  set x [place_pair $left $right $x $tag_bottom $way_width $channel]
}
set west_group_end $x
set x $east_group
foreach {left right} [lrange $tag_ways 4 7] {
  set x [place_pair $left $right $x $tag_bottom $way_width $channel]
}
set east_group_end $x

# buffer pair on the south edge under the west group
set buffer_halves [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffer_halves]
set buffer_pair_width [expr {2 * $buffer_width + $channel}]
set buffer_x [expr {($west_group + $west_group_end - $buffer_pair_width) / 2}]
place_pair {*}$buffer_halves $buffer_x $margin $buffer_width $channel

foreach inst [concat $tag_ways $buffer_halves] {
  $inst setPlacementStatus FIRM
}

# rows and taps, also in the channels
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

source $flow_dir/scan_swap.tcl

# each way's read registers and correction logic go in the lower part of the pair's channel, beside
# the read data pins; the upper part stays open for the write data, address and their hold buffers
proc read_pin_top {master} {
  set top 0
  foreach mterm [$master getMTerms] {
    if {[string match rd_out* [$mterm getName]]} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set top [expr {max($top, [$box yMax])}]
        }
      }
    }
  }
  return $top
}

proc correction_cone {flops} {
  set cone [dict create]
  set pending {}
  foreach flop $flops {
    set data [$flop findITerm D]
    if {$data ne "NULL"} {
      lappend pending $data
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $cone $inst] || [[$inst getMaster] isBlock] ||
          [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return [dict keys $cone]
}

set check_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_tag_pipeline\.u_check(\d)\.} [$inst getName] -> way]} {
    dict lappend check_cells $way $inst
  }
}
set read_top [read_pin_top $way_master]
foreach {left right} $tag_ways {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set region [odb::dbRegion_create $block channel_[$left getName]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$left_box xMax] + int($halo * $dbu)}] [$left_box yMin] \
    [expr {[$right_box xMin] - int($halo * $dbu)}] [expr {[$left_box yMin] + $read_top + int(4 * $dbu)}]
  set group [odb::dbGroup_create $region channel_[$left getName]]
  foreach way [list $left $right] {
    regexp {u_way(\d)} [$way getName] -> index
    if {![dict exists $check_cells $index]} {
      error "no read registers found for [$way getName]"
    }
    set members [dict get $check_cells $index]
    foreach inst [concat $members [correction_cone $members]] {
      $group addInst $inst
    }
  }
  puts "floorplan: [llength [$group getInsts]] cells in the channel of [$left getName] and [$right getName]"
}

source $flow_dir/pdn.tcl

# pins by interface
proc ports {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return $names
}

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# north edge from west to east: write data over the west ways, requests and responses beside the
# centre, clock and reset in the centre, snoops and completions over the east ways
set die_centre [expr {$die_width / 2}]
set request_ports [concat [ports m2s_req_*] [ports m2s_birsp_*]]
set request_width [expr {max($centre_column / 2 - 3, [llength $request_ports] / 10.0)}]
set request_start [expr {$die_centre - 3 - $request_width}]
set_io_pin_constraint -region top:[span [expr {$die_centre - 3}] [expr {$die_centre + 3}]] \
  -pin_names [concat [ports clk] [ports rst_n]]
set_io_pin_constraint -region top:[span [expr {$margin + 4}] $request_start] \
  -pin_names [ports m2s_rwd_*]
set_io_pin_constraint -region top:[span $request_start [expr {$die_centre - 3}]] \
  -pin_names $request_ports
set_io_pin_constraint -region top:[span [expr {$die_centre + 3}] [expr {$east_group_end - 20}]] \
  -pin_names [concat [ports s2m_bisnp_*] [ports s2m_cmp_*]]
set_io_pin_constraint -region bottom:[span [expr {$buffer_x - 10}] [expr {$east_group_end - 20}]] \
  -pin_names [ports mc_*]
set_io_pin_constraint -region left:* -pin_names [ports dma_*]
set_io_pin_constraint -region right:* \
  -pin_names [concat [ports ring_*] [ports scan_*]]

# A grade keeps the pins of the 850 MHz base, so each signal pin goes where the base's
# floorplan put it, on the same layer and with the same shape. The pin placer would
# otherwise place them after the grade's own netlist.
proc copy_pins {def} {
  global block
  set tech [ord::get_db_tech]
  set file [open $def]
  set text [read $file]
  close $file
  if {![regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> section]} {
    error "no PINS section in $def"
  }
  set copied 0
  foreach entry [split $section ";"] {
    if {![regexp {^\s*- (\S+) \+ NET .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} \
        $entry -> name layer x1 y1 x2 y2 x y]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "port $name of $def is not in the design"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus PLACED
    incr copied
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$copied != $signal_ports} {
    error "$copied pins copied from $def for $signal_ports signal ports"
  }
  puts "floorplan: $copied pins placed as in $def"
}

if {$::env(PIN_DEF) ne ""} {
  copy_pins $::env(PIN_DEF)
} else {
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
}

file mkdir $::env(RESULTS)
write_db $::env(RESULTS)/snoop_filter_slice.odb
write_def $::env(RESULTS)/snoop_filter_slice.def
