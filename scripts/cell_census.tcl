set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# cells by kind
proc kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return "tap or fill"
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^SDF} $master]} {
    return "scan flop"
  }
  if {[regexp {^ICG} $master]} {
    return "clock gate"
  }
  if {[regexp {^hold} $name]} {
    return "hold delay cell"
  }
  if {[regexp {^port_buffer_} $name]} {
    return "port buffer"
  }
  if {[regexp {^scan_enable_} $name]} {
    return "scan enable tree"
  }
  if {[regexp {^(clkbuf|clkload|macro_clock_buffer)} $name]} {
    return "clock tree buffer"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return "clock tree buffer"
    }
  }
  if {[regexp {^(rebuffer|split|load_slew|wire|max_length|max_cap|fanout)} $name]} {
    return "repair buffer"
  }
  return logic
}

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set what [kind $inst]
  dict incr counts $what
  dict set areas $what [expr {[dict exists $areas $what] ? [dict get $areas $what] : 0.0}]
  dict set areas $what [expr {[dict get $areas $what] + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set total 0
set total_area 0.0
foreach what {logic "scan flop" "clock gate" "clock tree buffer" "hold delay cell" "port buffer" \
    "scan enable tree" "repair buffer" spare macro "tap or fill"} {
  set count [expr {[dict exists $counts $what] ? [dict get $counts $what] : 0}]
  set area [expr {[dict exists $areas $what] ? [dict get $areas $what] : 0.0}]
  puts [format "census: cells %-18s %6d %9.1f um2" $what $count $area]
  if {$what ni {macro "tap or fill"}} {
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
}
puts [format "census: cells %-18s %6d %9.1f um2" "total" $total $total_area]

# Spare cells by region and kind, with their leakage at the slow corner. A spare is
# free while its inputs (D alone for a flop) are on its group's tie net.
proc spare_free {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} {
      continue
    }
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || ![string match spare_*_tie_* [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
set regions [dict create]
set spare_kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $name
  regexp {^spare_([a-z]+)} $name -> region
  set master [$inst getMaster]
  set free [spare_free $inst]
  dict incr spare_kinds "[$master getName] $region" $free
  dict lappend regions $region [list [expr {[$master getWidth] * [$master getHeight] / 1.0e6}] $free]
}
foreach region [lsort [dict keys $regions]] {
  set cells [dict get $regions $region]
  set area [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]]
  set free [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]]
  puts [format "census: spares %-8s %4d cells %7.1f um2, %4d free" $region [llength $cells] $area $free]
}
foreach key [lsort [dict keys $spare_kinds]] {
  puts [format "census: spare kind %-22s %-8s %4d free" {*}$key [dict get $spare_kinds $key]]
}
if {[llength $spares] > 0} {
  set power_file [file tempfile power_path]
  close $power_file
  report_power -instances [get_cells $spares] -corner slow -digits 12 > $power_path
  set leakage 0.0
  set counted 0
  set power_file [open $power_path]
  foreach line [split [read $power_file] \n] {
    if {[llength $line] == 5 && [string match spare_* [lindex $line 4]]} {
      set leakage [expr {$leakage + [lindex $line 2]}]
      incr counted
    }
  }
  close $power_file
  file delete $power_path
  if {$counted != [llength $spares]} {
    error "leakage read for $counted of [llength $spares] spares"
  }
  puts [format "census: spare leakage %.3f uW at the slow corner" [expr {$leakage * 1e6}]]
}

# delay cells by the kind of pin that they pad
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^hold} [$inst getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc sink_class {sink} {
  if {[catch {$sink getInst} inst]} {
    return "output port"
  }
  set master [[$inst getMaster] getName]
  set pin [[$sink getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "macro input"
  }
  if {[regexp {^SDF} $master]} {
    return [expr {$pin eq "SI" ? "scan link" : "flop data"}]
  }
  if {[regexp {^ICG} $master]} {
    return "clock gate enable"
  }
  return "through logic"
}

# the first delay cell of a string, whose input is not driven by another delay cell
set padded [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold} [$inst getName]]} {
    continue
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set chained 0
  if {$input ne "" && $input ne "NULL"} {
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^hold} [[$iterm getInst] getName]]} {
        set chained 1
      }
    }
  }
  if {$chained} {
    continue
  }
  set cells 0
  set stack [list $inst]
  set classes {}
  while {[llength $stack] > 0} {
    set stack [lassign $stack cell]
    incr cells
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[regexp {^hold} [[$load getInst] getName]]} {
          lappend stack [$load getInst]
        } else {
          lappend classes [sink_class $load]
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend classes "output port"
      }
    }
  }
  set classes [lsort -unique $classes]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict incr padded $class $cells
}
foreach class [lsort [dict keys $padded]] {
  puts [format "census: delay cells padding %-18s %6d" $class [dict get $padded $class]]
}

# scan links in the shift mode at the fast corner, by how much of their clock path they share
if {[info exists ::env(LINK_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(LINK_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  proc clock_gate_of {net} {
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [regexp {^ICG} [[$driver getMaster] getName]]} {
        return $driver
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
  }
  set links [dict create]
  set worst {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    set driver ""
    while {$driver eq ""} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq ""} {
        break
      }
      if {[string match SDF* [[$source getMaster] getName]]} {
        set driver $source
      } else {
        set net [[$source findITerm A] getNet]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set from_leaf [[$driver findITerm CLK] getNet]
    set to_leaf [[$inst findITerm CLK] getNet]
    if {$from_leaf eq $to_leaf} {
      set class "same leaf"
    } elseif {[clock_gate_of $from_leaf] eq [clock_gate_of $to_leaf]} {
      set class "same clock gate"
    } else {
      set class "other clock gate"
    }
    set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
    dict incr links "$class all"
    if {$slack < 0} {
      dict incr links "$class failing"
    }
    lappend worst [list $slack [$driver getName] [$inst getName] $class]
  }
  foreach class {"same leaf" "same clock gate" "other clock gate"} {
    foreach part {all failing} {
      set count [expr {[dict exists $links "$class $part"] ? [dict get $links "$class $part"] : 0}]
      puts [format "census: links %-17s %-8s %6d" $class $part $count]
    }
  }
  foreach link [lrange [lsort -real -index 0 $worst] 0 9] {
    lassign $link slack from to class
    puts [format "census: worst link %7.1f ps  %s -> %s (%s)" $slack $from $to $class]
  }
}
