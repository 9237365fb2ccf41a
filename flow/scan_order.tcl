# The chains are stitched again once the tree is built, so that flops that share a leaf net
# of the tree follow each other. Such links see no skew and no derate of unshared clock
# paths, and need no delay cells for hold in the shift mode.
set block [ord::get_db_block]
set chain_count 16

proc scan_driver {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      error "scan net [$net getName] is driven by [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# chains as stitched at placement, from the scan input of each flop back to its predecessor
set next [dict create]
set first [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set previous [scan_driver [[$inst findITerm SI] getNet]]
  if {$previous eq ""} {
    dict set first $inst 1
  } else {
    dict set next $previous $inst
  }
}
set chains [dict create]
foreach head [dict keys $first] {
  set port_net [[$head findITerm SI] getNet]
  while {[llength [$port_net getBTerms]] == 0} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set port_net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  regexp {scan_in\[(\d+)\]} [[lindex [$port_net getBTerms] 0] getName] -> chain
  set order [list $head]
  while {[dict exists $next [lindex $order end]]} {
    lappend order [dict get $next [lindex $order end]]
  }
  dict set chains $chain $order
}
if {[dict size $chains] != $chain_count} {
  error "found [dict size $chains] scan chains, expected $chain_count"
}
set heads [dict create]
set ends [dict create]

# the sink that the last flop of a chain feeds on its way to scan_out
proc chain_end {chain} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match port_buffer_* [[$iterm getInst] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return [$block findBTerm "scan_out\[$chain\]"]
}

# a chain must not end on the first stage of a synchronizer
proc settle_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} {
      break
    }
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# leaves of a set of flops, each with its flops and the centre of their places
proc leaves_of {flops} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [[$flop findITerm CLK] getNet] $flop
  }
  set leaves {}
  dict for {net group} $members {
    set x 0.0
    set y 0.0
    foreach flop $group {
      lassign [$flop getLocation] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    lappend leaves [list $group [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  return $leaves
}

# a stripe runs west from the east edge in its lower half and back east in its upper half,
# leaf by leaf
proc order_stripe {leaves} {
  set leaves [lsort -real -index 2 $leaves]
  set half [expr {[llength $leaves] / 2}]
  set order {}
  foreach part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] \
      direction {-decreasing -increasing} {
    foreach leaf [lsort -real $direction -index 1 $part] {
      set places {}
      foreach flop [lindex $leaf 0] {
        lappend places [list $flop [lindex [$flop getLocation] 0]]
      }
      foreach place [lsort -integer $direction -index 1 $places] {
        lappend order [lindex $place 0]
      }
    }
  }
  return [settle_end $order]
}

proc link_count {flops} {
  set shared 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
      incr shared
    }
  }
  return $shared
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

# The core chains take whole leaves, in stripes by height with the chains in the same
# order, so that a leaf is split between chains only at its edge. The ring chain keeps its flops.
set ring_chain 15
set chain_limit 800
set core_chains {}
set core_flops {}
foreach chain [dict keys $chains] {
  if {$chain == $ring_chain} {
    continue
  }
  set y 0.0
  foreach flop [dict get $chains $chain] {
    set y [expr {$y + [lindex [$flop getLocation] 1]}]
    lappend core_flops $flop
  }
  lappend core_chains [list $chain [expr {$y / [llength [dict get $chains $chain]]}]]
}
set core_chains [lsort -real -index 1 $core_chains]
set target [expr {double([llength $core_flops]) / [llength $core_chains]}]
set stripes {}
set stripe {}
set count 0
set taken 0
foreach leaf [lsort -real -index 2 [leaves_of $core_flops]] {
  set size [llength [lindex $leaf 0]]
  set boundary [expr {[llength $stripes] + 1}]
  if {$count > 0 && $taken + $size / 2.0 > $boundary * $target && $boundary < [llength $core_chains]} {
    lappend stripes $stripe
    set stripe {}
    set count 0
  }
  lappend stripe $leaf
  incr count $size
  incr taken $size
}
lappend stripes $stripe
set orders [dict create]
foreach entry $core_chains stripe $stripes {
  dict set orders [lindex $entry 0] [order_stripe $stripe]
}
dict set orders $ring_chain [order_stripe [leaves_of [dict get $chains $ring_chain]]]

foreach chain [lsort -integer [dict keys $chains]] {
  set old [dict get $chains $chain]
  set order [dict get $orders $chain]
  if {[llength $order] > $chain_limit} {
    error "scan chain $chain has [llength $order] flops, more than $chain_limit"
  }
  dict set heads $chain [[[lindex $old 0] findITerm SI] getNet]
  dict set ends $chain [chain_end $chain]
}
foreach chain [lsort -integer [dict keys $chains]] {
  set old [dict get $chains $chain]
  set order [dict get $orders $chain]
  set previous [dict get $heads $chain]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $inst]
  }
  set end [dict get $ends $chain]
  set kept [expr {[catch {$end getInst} buffer] == 0 && [$buffer isDoNotTouch]}]
  if {$kept} {
    $buffer setDoNotTouch 0
  }
  $end disconnect
  $end connect $previous
  if {$kept} {
    $buffer setDoNotTouch 1
  }
  puts [format "scan chain %2d: %4d flops, from %s to %s, %d of %d links within a leaf (%d before)" \
    $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] \
    [link_count $order] [expr {[llength $order] - 1}] [link_count $old]]
}

# buffers that only the old links used
set swept 1
set removed 0
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set swept 1
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan order: $removed buffers of old links removed"
