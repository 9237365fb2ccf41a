# Clock gating of a netlist (specification, sections Clocks and Targets).
#
# Each flop's clock pin is traced back through buffers and inverters to the cell that
# drives it. A flop is gated when that cell is an ICG cell whose enable a logic cell or
# a port drives, not a tie cell, and a gate counts when it clocks at least one flop.
#
# MODE=check (the default) reads the flat netlist in NETLIST and fails when a flop of a
# gated register group listed in EXPECTED is missing or is not gated, when a group holds
# more flops than listed, or when fewer gates count than the list gives.
#
# MODE=write reads NETLIST, the synthesized netlist of the RTL as frozen, and writes the
# list to EXPECTED: each register group that it gates, with its number of flops, and
# the number of gates. A group is a flop's instance name with every index written [*]
# and the suffix that synthesis gives a register left off.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "check"}]
if {![info exists ::env(NETLIST)] || $::env(NETLIST) eq ""} {
  puts "fail clock_gating: no NETLIST is given"
  exit 1
}
set source $::env(NETLIST)
read_verilog $source
link_design snoop_filter_slice
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "fail clock_gating: no design read from $source"
  exit 1
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# a flop's group: its instance name without the synthesis suffix, every index as [*]
proc group_of {name} {
  regsub {\$.*$} [plain $name] {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

# what holds a gate's enable: empty when a logic cell or a port drives it
proc enable_source {gate} {
  set net NULL
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getName] eq "ENA"} {
      set net [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return ""
      }
      return "undriven"
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return "tied by [plain [[$driver getInst] getName]]"
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return ""
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return "on a loop of buffers"
}

# the cell that drives a net, through buffers and inverters: {kind name inversions}
# kind is gate, held (a gate whose enable is tied or open), port, none (no driver), loop,
# or the master of another cell
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
      return [list none [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [enable_source $inst]
      if {$enable ne ""} {
        return [list held "[plain [$inst getName]], whose enable is $enable" $inversions]
      }
      return [list gate [plain [$inst getName]] $inversions]
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      }
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
          set input $iterm
        }
      }
      if {$input eq "NULL"} {
        return [list none [plain [$inst getName]] $inversions]
      }
      set net [$input getNet]
      continue
    }
    return [list $master [plain [$inst getName]] $inversions]
  }
  return [list loop "" $inversions]
}

# every flop with its clock source
set flops 0
set groups [dict create]
set gated_in [dict create]
set misses [dict create]
set gates_used [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  incr flops
  set clock NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock $iterm
    }
  }
  set group [group_of [$inst getName]]
  dict incr groups $group
  if {$clock eq "NULL"} {
    dict lappend misses $group "[plain [$inst getName]] has no CLK pin"
    continue
  }
  lassign [clock_source [$clock getNet]] kind name inversions
  if {$kind eq "gate" && $inversions % 2 == 0} {
    dict incr gated_in $group
    dict set gates_used $name 1
  } elseif {$kind eq "held"} {
    dict lappend misses $group "[plain [$inst getName]] is clocked through $name"
  } elseif {$kind eq "gate"} {
    dict lappend misses $group "[plain [$inst getName]] is clocked through $name and $inversions inverters"
  } else {
    dict lappend misses $group "[plain [$inst getName]] is clocked from $kind $name"
  }
}
set gates [dict size $gates_used]
set gated [tcl::mathop::+ 0 {*}[dict values $gated_in]]
set icg_cells 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr icg_cells
  }
}
puts [format "info clock_gating: %s: %d flops, %d clocked through %d gates, %d ICG cells" \
  $source $flops $gated $gates $icg_cells]

if {$mode eq "write"} {
  set file [open $::env(EXPECTED) w]
  puts $file "# Register groups that the synthesized netlist of the frozen RTL clocks through ICG cells,"
  puts $file "# with their numbers of flops, and the number of gates that clock them. Generated by"
  puts $file "# scripts/check_clock_gating.tcl (MODE=write, make clock-gating-list); do not edit."
  puts $file "gates $gates"
  foreach group [lsort [dict keys $gated_in]] {
    if {[dict get $gated_in $group] != [dict get $groups $group]} {
      puts "fail clock_gating: group $group is gated in part, [dict get $gated_in $group] of [dict get $groups $group] flops"
      close $file
      exit 1
    }
    puts $file "group $group [dict get $gated_in $group]"
  }
  close $file
  puts "info clock_gating: [dict size $gated_in] groups and $gates gates written to $::env(EXPECTED)"
  exit 0
}

# the check against the list
set expected_gates -1
set expected [dict create]
set file [open $::env(EXPECTED)]
set line_number 0
foreach line [split [read $file] "\n"] {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  } elseif {[regexp {^gates ([0-9]+)$} $line -> count]} {
    set expected_gates $count
  } elseif {[regexp {^group (\S+) ([0-9]+)$} $line -> group count]} {
    dict set expected $group $count
  } else {
    puts "fail clock_gating: line $line_number of $::env(EXPECTED) is not understood: $line"
    exit 1
  }
}
close $file
if {$expected_gates < 0 || [dict size $expected] == 0} {
  puts "fail clock_gating: $::env(EXPECTED) gives no gates or no groups"
  exit 1
}

set failures 0
set listed 0
set held 0
foreach group [lsort [dict keys $expected]] {
  set want [dict get $expected $group]
  incr listed $want
  set have [expr {[dict exists $groups $group] ? [dict get $groups $group] : 0}]
  set good [expr {[dict exists $gated_in $group] ? [dict get $gated_in $group] : 0}]
  incr held $good
  if {$have != $want || $good != $have} {
    incr failures
    puts "fail gated_group: $group: $good of $have flops gated, $want listed"
    if {[dict exists $misses $group]} {
      foreach miss [lrange [dict get $misses $group] 0 3] {
        puts "info gated_group: $miss"
      }
    }
  }
}
set passed [expr {$failures == 0}]
puts [format "%s gated_flops: %d of %d listed flops in %d groups clocked through ICG cells" \
  [expr {$passed ? "pass" : "fail"}] $held $listed [dict size $expected]]
set gates_passed [expr {$gates >= $expected_gates}]
puts [format "%s clock_gates: %d gates clock flops, at least %d" [expr {$gates_passed ? "pass" : "fail"}] \
  $gates $expected_gates]
exit [expr {$passed && $gates_passed ? 0 : 1}]
