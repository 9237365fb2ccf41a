set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set chain_limit 800
set ring_chain 15

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq "unknown"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$driver findITerm A]
      } else {
        break
      }
      if {[$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

# flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set source [expr {$clock_net eq "NULL" ? "unknown" : [clock_source $clock_net]}]
  lassign [$inst getLocation] x y
  switch $source {
    clk { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default { error "scan flop [$inst getName] is clocked from $source" }
  }
}
set core_chains [expr {$chain_count - 1}]
if {[llength $ring_flops] > $chain_limit || [llength $core_flops] > $core_chains * $chain_limit} {
  error "[llength $core_flops] core and [llength $ring_flops] ring flops do not fit the chains"
}

# a stripe runs west from the east edge in its lower half and back east in its upper half
proc order_stripe {flops} {
  set flops [lsort -real -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set outward [lsort -real -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set homeward [lsort -real -index 1 [lrange $flops $half end]]
  set order {}
  foreach flop [concat $outward $homeward] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# a chain must not end on the first stage of a synchronizer
proc settle_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} {
      break
    }
  }
  set tail [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $tail]]
}

# core stripes by height, matched to the scan ports in the same order
set core_flops [lsort -real -index 2 $core_flops]
set stripe_size [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set stripes {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend stripes [lrange $core_flops [expr {$index * $stripe_size}] [expr {($index + 1) * $stripe_size - 1}]]
}
set core_ports {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend core_ports [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] yMin]]
}
set core_ports [lsort -integer -index 1 $core_ports]

set chains [dict create]
foreach port $core_ports stripe $stripes {
  dict set chains [lindex $port 0] [settle_end [order_stripe $stripe]]
}
dict set chains $ring_chain [settle_end [order_stripe $ring_flops]]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# the tied scan outputs give up their tie cells
proc free_output {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  free_output "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts [format "scan chain %2d: %4d flops, from %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# scan_en tree: the buffers that placement put on it go, and a tree takes their place, with
# clusters of at most 24 enables, then of 12 buffers, and one strong buffer at the port
proc tree_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[tree_loads $output [expr {$inverted ^ [string match *INV* $master]}]]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc clusters {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [lindex $load 1] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -command [list apply {{index a b} {expr {[lindex $a 1 $index] - [lindex $b 1 $index]}}} \
    [expr {$wide ? 0 : 1}]] $loads]
  set groups [expr {int(ceil(double([llength $loads]) / $size))}]
  set half [expr {[llength $loads] * ($groups / 2) / $groups}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [tree_loads $enable_net] {
  lappend loads [list $iterm [pin_place $iterm]]
}
set level 0
set buffer_count 0
proc add_buffer {master cluster x y} {
  global block buffer_count
  set name scan_enable_$buffer_count
  incr buffer_count
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach load $cluster {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] [list [expr {int($x)}] [expr {int($y)}]]]
}

while {[llength $loads] > 12 || $level == 0} {
  set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]]
  set next {}
  foreach cluster [clusters $loads [expr {$level == 0 ? 24 : 12}]] {
    set x 0.0
    set y 0.0
    foreach load $cluster {
      set x [expr {$x + [lindex $load 1 0]}]
      set y [expr {$y + [lindex $load 1 1]}]
    }
    lappend next [add_buffer $master $cluster [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
  }
  set loads $next
  incr level
}
set port_box [[$block findBTerm scan_en] getBBox]
set root [add_buffer [$db findMaster BUFx16f_ASAP7_75t_L] $loads [$port_box xMin] [$port_box yMin]]
[lindex $root 0] connect $enable_net
puts "scan enable tree: $buffer_count buffers in [expr {$level + 1}] levels"
