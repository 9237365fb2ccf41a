# names without the mapping suffix
proc register_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  return $name
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {} {
  global block serial
  incr serial
  return [odb::dbNet_create $block ${::log_prefix}_net_$serial]
}

proc new_cell {master} {
  global block db serial added
  incr serial
  set inst [odb::dbInst_create $block [$db findMaster $master] ${::log_prefix}_cell_$serial]
  if {$inst eq "NULL"} {
    error "no cell of $master could be made"
  }
  lappend added $inst
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    attach $iterm $net
  }
  return $net
}

# Input ports are taken after their port buffer, which every port has.
proc port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port in the database"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

proc register_output {name} {
  global database_register
  if {![info exists database_register($name)]} {
    error "no register $name in the database"
  }
  return [output_net $database_register($name) QN]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc scan_path {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && ![scan_path $load]} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a kind to a point gives up its tied inputs, D alone for a flop.
# With a fallback, a kind that its group has run out of comes from the nearest group.
proc take_spare {master x y {group spare_*} {fallback 0}} {
  global free_spares spare_distances
  if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
    error "eco: no free spare $master is left"
  }
  if {$fallback && [llength [lsearch -all -glob [lmap inst [dict get $free_spares $master] {$inst getName}] $group]] == 0} {
    set group spare_*
  }
  set best ""
  set best_distance 1e18
  foreach inst [dict get $free_spares $master] {
    if {![string match $group [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master is left in $group"
  }
  dict set free_spares $master [lsearch -all -inline -exact -not [dict get $free_spares $master] $best]
  lappend spare_distances [list [$best getName] $master $best_distance]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} {
      continue
    }
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set tie [$iterm getNet]
    touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
  }
  return $best
}

proc bind_spare {inst x y {group spare_*} {fallback 0}} {
  set spare [take_spare [[$inst getMaster] getName] $x $y $group $fallback]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm disconnect
    [$spare findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  return $spare
}

proc net_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc tree_points {net parity} {
  global added
  set points {}
  if {!$parity} {
    lappend points $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} $master] || [lsearch -exact $added $inst] >= 0 ||
        [scan_path $iterm]} {
      continue
    }
    lappend points {*}[tree_points [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $master]}]]
  }
  return $points
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

# The next link of a chain is a scan input or a scan output port, on the net or
# behind its buffers and inverters. The link on the net itself is returned with it.
proc chain_targets {net} {
  set targets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend targets [list $iterm $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach target [chain_targets [[$inst findITerm Y] getNet]] {
        lappend targets [list $iterm [lindex $target 1]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend targets [list $bterm $bterm]
    }
  }
  return $targets
}

proc chain_link {net} {
  set targets [chain_targets $net]
  if {[llength $targets] != 1} {
    error "net [$net getName] leads to [llength $targets] scan links"
  }
  return [lindex $targets 0]
}

proc trace_chains {} {
  global block chain_count chain_limit
  set total 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set flops {}
    while {1} {
      lassign [chain_link $net] link inst
      if {[string match *dbBTerm* $inst]} {
        if {[$inst getName] ne "scan_out\[$chain\]"} {
          error "scan chain $chain ends at [$inst getName]"
        }
        break
      }
      lappend flops $inst
      if {[llength $flops] > $chain_limit} {
        error "scan chain $chain holds more than $chain_limit flops"
      }
      set net [[$inst findITerm QN] getNet]
    }
    puts [format "scan chain %2d: %4d flops, from %s to %s" $chain [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr total [llength $flops]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$total != $scan_flops} {
    error "the chains hold $total of $scan_flops scan flops"
  }
}

# Each cell aims at the mean place of the drivers of its inputs and the loads of its
# outputs, a new neighbour counting at its own aim. The fixed cells keep the aims given.
proc settle_aims {cells fixed aim} {
  global added
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      if {[lsearch -exact $fixed $inst] >= 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
            continue
          }
          set other_name [[$other getInst] getName]
          if {[dict exists $aim $other_name]} {
            lassign [dict get $aim $other_name] x y
          } elseif {[[$other getInst] getPlacementStatus] ne "NONE" && [lsearch -exact $added [$other getInst]] < 0} {
            lassign [pin_place $other] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        dict set aim [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  return $aim
}

proc reuse_tree_inputs {} {
  global added
  set reused 0
  foreach inst $added {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" || [string match ${::log_prefix}_net_* [$net getName]]} {
        continue
      }
      set best $net
      set best_distance 1e18
      foreach point [tree_points $net 0] {
        set place [driver_place $point]
        if {$place eq ""} {
          continue
        }
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        attach $iterm $best
        incr reused
      }
    }
  }
  return $reused
}

proc feed_far_loads {} {
  global added block free_spares
  set far [expr {20 * [$block getDefUnits]}]
  set far_loads [dict create]
  foreach inst $added {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" || [string match ${::log_prefix}_net_* [$net getName]]} {
        continue
      }
      set place [driver_place $net]
      if {$place ne "" && abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) > $far} {
        dict lappend far_loads [$net getName] $iterm
      }
    }
  }
  set buffered 0
  foreach name [lsort [dict keys $far_loads]] {
    set net [$block findNet $name]
    lassign [driver_place $net] driver_x driver_y
    set nearest 1e18
    foreach spare [dict get $free_spares BUFx2_ASAP7_75t_L] {
      lassign [$spare getLocation] spare_x spare_y
      set nearest [expr {min($nearest, abs($spare_x - $driver_x) + abs($spare_y - $driver_y))}]
    }
    set farthest 0
    foreach iterm [dict get $far_loads $name] {
      lassign [pin_place $iterm] load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
    }
    puts [format "$::log_prefix: far net %s, %d loads up to %.1f um, spare buffer %.1f um from the driver" $name \
      [llength [dict get $far_loads $name]] [expr {$farthest / 1000.0}] [expr {$nearest / 1000.0}]]
    if {$nearest > $far} {
      continue
    }
    set buffer [take_spare BUFx2_ASAP7_75t_L $driver_x $driver_y]
    set fed [output_net $buffer Y]
    foreach iterm [dict get $far_loads $name] {
      attach $iterm $fed
    }
    attach [$buffer findITerm A] $net
    lappend added $buffer
    incr buffered
  }
  return [list [dict size $far_loads] $buffered]
}

proc write_spare_report {file} {
  global spare_distances
  set report [open $file w]
  foreach entry $spare_distances {
    lassign $entry name master distance
    puts $report [format "%-28s %-24s %6.1f um" $name $master [expr {$distance / 1000.0}]]
  }
  close $report
  set kinds [dict create]
  foreach entry $spare_distances {
    dict incr kinds [lindex $entry 1]
  }
  puts "$::log_prefix: spares taken: [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"
}

proc release_changed_nets {file} {
  global block touched
  set changed [open $file w]
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $changed $name
  }
  close $changed
  puts "$::log_prefix: [dict size $touched] nets whose pins changed"
}
