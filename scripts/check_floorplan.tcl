set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}

set misses 0
proc verdict {passed item detail} {
  global misses
  if {$passed} {
    puts "pass $item: $detail"
  } else {
    puts "fail $item: $detail"
    incr misses
  }
}

proc listed {faults} {
  if {[llength $faults] == 0} {
    return ""
  }
  return ", [join [lrange $faults 0 4] {; }]"
}

proc microns {value} {
  return [expr {double($value) / 1000.0}]
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_tap {inst} {
  return [string match *WELLTAP* [[$inst getMaster] getType]]
}

# starting utilization: cells after scan swap and macros over the core, as the floorplan left them
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  if {![is_tap $inst]} {
    set used [expr {$used + [area [$inst getBBox]]}]
  }
}
set core_area [area [$block getCoreArea]]
set start_utilization [expr {100.0 * $used / $core_area}]
verdict [expr {$start_utilization >= 51.0 && $start_utilization <= 53.0}] utilization \
  [format "%.1f%% at the floorplan, 52%% +-1 asked" $start_utilization]
odb::dbChip_destroy [[ord::get_db] getChip]

# the placed design, with an optional patch for the check's own test cases
read_def $::env(PLACED_DEF)
if {[info exists ::env(PATCH_DEF)] && $::env(PATCH_DEF) ne ""} {
  read_def -incremental $::env(PATCH_DEF)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
verdict [expr {$aspect <= 1.3}] outline [format "%.2f x %.2f um, aspect %.3f, 1.3 at most" $width $height $aspect]

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area [$inst getBBox]]}]
}
puts [format "info placed_utilization: %.1f%% with taps and repair cells" [expr {100.0 * $used / [area $core]}]]

# keep-outs around macros
set keep_out 1.0
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    set margin [expr {int($keep_out * 1000) - 1}]
    if {[$box xMax] > [$zone xMin] - $margin && [$box xMin] < [$zone xMax] + $margin &&
        [$box yMax] > [$zone yMin] - $margin && [$box yMin] < [$zone yMax] + $margin} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep_out \
  "[llength $intruders] cells within $keep_out um of a macro[listed $intruders]"

# pin edges by interface
proc edges_of {box} {
  global die
  set edges {}
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  return $edges
}

set sides {
  clk north rst_n north
  m2s_req_* north m2s_rwd_* north s2m_cmp_* north m2s_birsp_* north s2m_bisnp_* north
  dma_* west mc_* south
  ring_clk east ring_rst_n east ring_* east scan_* east
}
set wrong {}
set unplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  incr counted
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set edges [edges_of $box]
      if {[llength $edges] == 0} {
        lappend unplaced $name
      } elseif {$expected ni $edges} {
        lappend wrong "$name on $edges, $expected asked"
      }
    }
  }
  if {$shapes == 0} {
    lappend unplaced $name
  }
}
verdict [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] pin_edges \
  "$counted pins, [llength $wrong] on a wrong edge, [llength $unplaced] off the edges[listed [concat $wrong $unplaced]]"

set far {}
foreach name {clk rst_n} {
  set box [[$block findBTerm $name] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  if {$offset > 0.1} {
    lappend far [format "%s %.0f%% of the width off centre" $name [expr {100 * $offset}]]
  }
}
verdict [expr {[llength $far] == 0}] clock_reset_pins "clk and rst_n within 10% of the north centre[listed $far]"

# macros: facing pairs of ways in two groups around the centre column, the buffer pair under the west group
proc pairs_of {insts} {
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  set pairs {}
  set faults {}
  foreach {left right} $insts {
    if {$right eq ""} {
      lappend faults "[$left getName] has no partner"
      break
    }
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set channel [microns [expr {[$right_box xMin] - [$left_box xMax]}]]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || [$left_box yMin] != [$right_box yMin] ||
        $channel < 12.0 || $channel > 16.0} {
      lappend faults [format "%s %s and %s %s, channel %.2f um" [$left getName] [$left getOrient] \
        [$right getName] [$right getOrient] $channel]
    }
    lappend pairs [list $left $right]
  }
  return [list $pairs $faults]
}

set ways {}
set buffers {}
foreach macro $macros {
  switch [[$macro getMaster] getName] {
    fakeram7_2048x39 { lappend ways $macro }
    fakeram7_64x256 { lappend buffers $macro }
  }
}
verdict [expr {[llength $ways] == 8 && [llength $buffers] == 2}] macro_count \
  "[llength $ways] tag ways and [llength $buffers] buffer halves, 8 and 2 asked"

lassign [pairs_of $ways] way_pairs faults
set gaps {}
for {set index 1} {$index < [llength $way_pairs]} {incr index} {
  set before [[lindex $way_pairs [expr {$index - 1}] 1] getBBox]
  set after [[lindex $way_pairs $index 0] getBBox]
  lappend gaps [microns [expr {[$after xMin] - [$before xMax]}]]
}
if {[llength $gaps] == 3 && !([lindex $gaps 1] > 20.0 && [lindex $gaps 0] < 2.0 && [lindex $gaps 2] < 2.0)} {
  lappend faults "gaps between pairs $gaps um, two groups around a centre column asked"
}
verdict [expr {[llength $way_pairs] == 4 && [llength $faults] == 0}] way_pairs \
  "[llength $way_pairs] facing pairs (MY, channel of 12 to 16 um, R0) in two groups[listed $faults]"

lassign [pairs_of $buffers] buffer_pairs faults
if {[llength $buffer_pairs] == 1 && [llength $way_pairs] == 4} {
  set buffer_left [[lindex $buffer_pairs 0 0] getBBox]
  set buffer_right [[lindex $buffer_pairs 0 1] getBBox]
  set west_start [[lindex $way_pairs 0 0] getBBox]
  set west_end [[lindex $way_pairs 1 1] getBBox]
  set centre [expr {([$buffer_left xMin] + [$buffer_right xMax]) / 2.0}]
  if {[$buffer_left yMax] > [$west_start yMin] || $centre < [$west_start xMin] || $centre > [$west_end xMax]} {
    lappend faults "buffer pair is not in the south band under the west ways"
  }
}
verdict [expr {[llength $buffer_pairs] == 1 && [llength $faults] == 0}] buffer_pair \
  "facing pair under the west ways[listed $faults]"

# clock port behind a clock pin
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source unknown
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$source ne "unknown" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$driver findITerm A]
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set source [clock_source [$input getNet]]
    }
  }
  set clock_of_net($net) $source
  return $source
}

# scan loads of a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

# scan chains
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $plain_flops] == 0}] scan_swap \
  "$scan_flops scan flops, [llength $plain_flops] flops without scan[listed $plain_flops]"

set chained 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain splits or stops after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on [$load getName]"
      }
      set ended 1
      break
    }
    incr length
    if {$length > 20000} {
      lappend chain_faults "chain $chain loops"
      break
    }
    set clock_net [[$load findITerm CLK] getNet]
    lappend clocks [expr {$clock_net eq "NULL" ? "none" : [clock_source $clock_net]}]
    set last $load
    set net [[$load findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  set expected [expr {$chain == 15 ? "ring_clk" : "clk"}]
  set others [lsearch -all -inline -not -exact $clocks $expected]
  if {[llength $others] > 0} {
    lappend chain_faults "chain $chain has [llength $others] flops not on $expected"
  }
  if {$length > 800} {
    lappend chain_faults "chain $chain has $length flops"
  }
  lappend lengths $length
  incr chained $length
}
verdict [expr {[llength $chain_faults] == 0 && $chained == $scan_flops}] scan_chains \
  "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops (800 at most),\
 $chained of $scan_flops flops chained, chain 15 on ring_clk[listed $chain_faults]"

# routing layers, as the flow sets them and as the pins use them
set tech [ord::get_db_tech]
set top_allowed [[$tech findLayer M7] getRoutingLevel]
set settings [open $::env(FLOW_DIR)/place.tcl]
set text [read $settings]
close $settings
set layer_faults {}
if {![regexp {set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)} $text -> signal_low signal_high clock_low clock_high]} {
  lappend layer_faults "the placement sets no routing layers"
} elseif {$signal_high > 7 || $clock_high > 7 || $signal_low < 1 || $clock_low < 1} {
  lappend layer_faults "the placement routes on M$signal_low-M$signal_high and M$clock_low-M$clock_high"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_allowed} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  lappend layer_faults "$high_pins signal pin shapes above M7"
}
verdict [expr {[llength $layer_faults] == 0}] routing_layers "signals on M1 to M7[listed $layer_faults]"

puts "check_floorplan: $misses missed"
exit [expr {$misses > 0 ? 1 : 0}]
