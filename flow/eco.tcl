set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $::env(START_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set chain_limit 800

set log_prefix eco
source [file dirname [file normalize [info script]]]/eco_common.tcl

# changed registers of the base
set changed_registers {u_ring_node.core_response_data[4]}

proc boundary {master} {
  global db
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
    return 1
  }
  return [[$db findMaster $master] isBlock]
}

proc output_pin {master pin} {
  global db pin_output
  if {![info exists pin_output($master,$pin)]} {
    set mterm [[$db findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "no pin $pin on $master"
    }
    set pin_output($master,$pin) [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return $pin_output($master,$pin)
}

# new netlist
# Pins are kept one bit each. A bus of a macro is written as a concatenation,
# most significant bit first.
proc read_netlist {file} {
  global new_master new_pins new_driver new_inputs
  set channel [open $file]
  set inst ""
  while {[gets $channel line] >= 0} {
    if {$inst eq ""} {
      if {[regexp {^\s+input\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> range high low port]} {
        if {$range eq ""} {
          set new_inputs($port) 1
        } else {
          for {set bit $low} {$bit <= $high} {incr bit} {
            set new_inputs($port\[$bit\]) 1
          }
        }
      } elseif {[regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> master inst]} {
        set new_master($inst) $master
        set new_pins($inst) {}
      }
      continue
    }
    if {[regexp {^\s+\);} $line]} {
      set inst ""
      continue
    }
    if {![regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin text]} {
      error "netlist line not read: $line"
    }
    set text [string trim $text]
    if {[regexp {^\{(.*)\}$} $text -> bits]} {
      set bits [lmap bit [split $bits ,] {string trim [string trimleft [string trim $bit] \\]}]
      set bit_index [llength $bits]
      set connections {}
      foreach net $bits {
        incr bit_index -1
        lappend connections "$pin\[$bit_index\]" $net
      }
    } else {
      set connections [list $pin [string trim [string trimleft $text \\]]]
    }
    foreach {pin_name net} $connections {
      if {$net eq ""} {
        continue
      }
      lappend new_pins($inst) $pin_name $net
      if {[output_pin $new_master($inst) $pin_name]} {
        set new_driver($net) [list $inst $pin_name]
      }
    }
  }
  close $channel
}

read_netlist $::env(ECO_NETLIST)
puts "eco: [array size new_master] cells in the new netlist"

# registers by name
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set database_register([register_name [$inst getName]]) $inst
  }
}
foreach inst [array names new_master] {
  if {[regexp {^(DFF|SDF)} $new_master($inst)]} {
    set new_register([register_name $inst]) $inst
  }
}

# edits and touched nets
set touched [dict create]
set added {}
set matched 0
set removed 0
set serial 0

proc leaf_net {inst pin} {
  global block new_master database_register
  set name [register_name $inst]
  if {[info exists database_register($name)]} {
    if {$pin ne "QN"} {
      error "register $name is read at $pin, not QN"
    }
    return [output_net $database_register($name) QN]
  }
  set target [$block findInst [database_name $inst]]
  if {$target eq "NULL"} {
    error "no cell $inst of the new netlist in the database"
  }
  return [output_net $target $pin]
}

# cone copy
proc copy_net {net} {
  global net_map new_driver new_master new_pins new_inputs
  if {[info exists net_map($net)]} {
    return $net_map($net)
  }
  if {![info exists new_driver($net)]} {
    if {![info exists new_inputs($net)]} {
      error "net $net of the new netlist has no driver"
    }
    set net_map($net) [port_net $net]
    return $net_map($net)
  }
  lassign $new_driver($net) inst pin
  if {[boundary $new_master($inst)]} {
    set net_map($net) [leaf_net $inst $pin]
    return $net_map($net)
  }
  set inputs {}
  set outputs {}
  foreach {pin_name pin_net} $new_pins($inst) {
    if {[output_pin $new_master($inst) $pin_name]} {
      lappend outputs $pin_name $pin_net
    } else {
      lappend inputs $pin_name [copy_net $pin_net]
    }
  }
  if {[llength $outputs] == 2} {
    set found [existing_gate $new_master($inst) $inputs]
    if {$found ne ""} {
      set net_map($net) $found
      incr ::matched
      return $found
    }
  }
  set cell [new_cell $new_master($inst)]
  foreach {pin_name pin_net} $outputs {
    set net_map($pin_net) [new_net]
    attach [$cell findITerm $pin_name] $net_map($pin_net)
  }
  foreach {pin_name input} $inputs {
    attach [$cell findITerm $pin_name] $input
  }
  return $net_map($net)
}

# A gate of the base with the same function on the same nets, buffers aside,
# serves in place of a copy.
proc function_key {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master {} key
  return $key
}

proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets {*}[buffered_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

proc existing_gate {master inputs} {
  global added
  set key [function_key $master]
  set symmetric [regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[2-5]$} $key]
  set roots {}
  foreach {pin_name input} $inputs {
    lappend roots $pin_name [net_root $input]
  }
  if {[llength $roots] == 0} {
    return ""
  }
  set wanted [expr {$symmetric ? [lsort [dict values $roots]] : [lsort -stride 2 -index 0 $roots]}]
  foreach net [buffered_nets [lindex $roots 1]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [function_key [[$inst getMaster] getName]] ne $key ||
          [lsearch -exact $added $inst] >= 0} {
        continue
      }
      set have {}
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        } else {
          lappend have [[$pin getMTerm] getName] [net_root [$pin getNet]]
        }
      }
      set have [expr {$symmetric ? [lsort [dict values $have]] : [lsort -stride 2 -index 0 $have]}]
      if {$output ne "" && $have eq $wanted} {
        return $output
      }
    }
  }
  return ""
}

proc new_pin_net {inst pin} {
  global new_pins
  foreach {pin_name net} $new_pins($inst) {
    if {$pin_name eq $pin} {
      return $net
    }
  }
  error "no pin $pin on $inst in the new netlist"
}

# spare cells of the base by kind, each taken once
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
set spare_distances {}

# new registers
# Each is the spare flop of its unit's cluster nearest to the register of the base that
# shares its clock net in the new netlist and most of its name. The spare keeps its leaf
# and chain place.
set register_clusters {u_tracker.* spare_reserve_* u_ring_node.* spare_ring_*}
set new_flops {}
foreach name [lsort [array names new_register]] {
  if {[info exists database_register($name)]} {
    continue
  }
  set inst $new_register($name)
  set clock [new_pin_net $inst CLK]
  set neighbour ""
  set best {-1 0}
  foreach other [lsort [array names new_register]] {
    if {![info exists database_register($other)] || [new_pin_net $new_register($other) CLK] ne $clock} {
      continue
    }
    set common 0
    while {$common < [string length $name] && [string index $name $common] eq [string index $other $common]} {
      incr common
    }
    set distance 0
    if {[regexp {\[(\d+)\]$} $name -> own] && [regexp {\[(\d+)\]$} $other -> theirs]} {
      set distance [expr {-abs($own - $theirs)}]
    }
    if {$common > [lindex $best 0] || ($common == [lindex $best 0] && $distance > [lindex $best 1])} {
      set best [list $common $distance]
      set neighbour $other
    }
  }
  if {$neighbour eq ""} {
    error "no register of the base shares the clock of $name"
  }
  if {![regexp {^DFFHQNx1_ASAP7_75t_L$} $new_master($inst)]} {
    error "register $name is a $new_master($inst), which no spare flop serves"
  }
  set base $database_register($neighbour)
  set cluster ""
  foreach {unit group} $register_clusters {
    if {[string match $unit $name]} {
      set cluster $group
    }
  }
  if {$cluster eq ""} {
    error "no spare cluster serves the register $name"
  }
  set flop [take_spare SDFHx1_ASAP7_75t_L {*}[$base getLocation] $cluster]
  if {[[$flop findITerm CLK] getNet] eq "NULL" || [[$flop findITerm SE] getNet] eq "NULL"} {
    error "spare flop [$flop getName] has no clock or scan enable"
  }
  set database_register($name) $flop
  lappend new_flops [list $flop $base $inst]
  puts "eco: new register $name on [$flop getName], [format %.1f [expr {[lindex $spare_distances end 2] / 1000.0}]] um from $neighbour"
}

# next states of the new and the changed registers, from the new netlist
set old_inputs {}
foreach entry $new_flops {
  lassign $entry flop base inst
  attach [$flop findITerm D] [copy_net [new_pin_net $inst D]]
}
foreach name $changed_registers {
  if {![info exists new_register($name)] || ![info exists database_register($name)]} {
    error "changed register $name is missing from the new netlist or the database"
  }
  set flop $database_register($name)
  lappend old_inputs [[$flop findITerm D] getNet]
  attach [$flop findITerm D] [copy_net [new_pin_net $new_register($name) D]]
  puts "eco: next state of $name copied"
}

# the reserve at the accept
# free_available feeds only accept_ready, so its functional loads take
# free_available & !reserve_refuse instead. The flops give QN, so each input
# arrives inverted: the gated term is !free_available | reserve_refuse, with
# reserve_refuse = !kind[1] & free_entries <= 4.

set available [register_output u_tracker.free_available]
set count_over [new_cell AOI21x1_ASAP7_75t_L]
attach [$count_over findITerm A1] [register_output {u_tracker.free_entries[1]}]
attach [$count_over findITerm A2] [register_output {u_tracker.free_entries[0]}]
attach [$count_over findITerm B] [register_output {u_tracker.free_entries[2]}]
set class_high [new_cell NAND3x1_ASAP7_75t_L]
attach [$class_high findITerm A] [register_output {u_ingress.candidate_kind[1]}]
attach [$class_high findITerm B] [register_output {u_tracker.free_entries[5]}]
attach [$class_high findITerm C] [register_output {u_tracker.free_entries[4]}]
set refuse_low [new_cell NOR2x1_ASAP7_75t_L]
attach [$refuse_low findITerm A] [output_net $class_high Y]
attach [$refuse_low findITerm B] [output_net $count_over Y]
set gate [new_cell AOI21x1_ASAP7_75t_L]
set gate_output [new_cell INVx2_ASAP7_75t_L]
attach [$gate_output findITerm A] [output_net $gate Y]
set gated [output_net $gate_output Y]
set moved 0
set reserve_loads {}
foreach load [$available getITerms] {
  if {[$load isOutputSignal] || [scan_path $load]} {
    continue
  }
  lappend reserve_loads [pin_place $load]
  attach $load $gated
  incr moved
}
attach [$gate findITerm A1] [output_net $refuse_low Y]
attach [$gate findITerm A2] [register_output {u_tracker.free_entries[3]}]
attach [$gate findITerm B] $available
set reserve_cells [list $count_over $class_high $refuse_low $gate $gate_output]
puts "eco: reserve gate on u_tracker.free_available, $moved loads moved"

puts "eco: [llength $added] cells to bind to spares, $matched gates of the base used again"

# scan chains

trace_chains

# binding to spares
# A new cell aims at the drivers of its inputs and the loads of its outputs, and the
# reserve gate at the load of the accept term. Each takes the nearest free spare of
# its kind, which inherits its connections.
set aim [dict create]
set xs {}
set ys {}
foreach place $reserve_loads {
  lappend xs [lindex $place 0]
  lappend ys [lindex $place 1]
}
foreach inst $reserve_cells {
  dict set aim [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set aim [settle_aims $added $reserve_cells $aim]

set bound {}
foreach inst $added {
  if {![dict exists $aim [$inst getName]]} {
    error "no place to aim [$inst getName] at"
  }
  lappend bound [bind_spare $inst {*}[dict get $aim [$inst getName]]]
}
set added $bound

# Inputs of the new gates are taken from the nearest net of the same polarity in
# the buffer and inverter tree of their driver, as the reference "ECO reusing
# existing buffers and inverters" describes, so that a register that feeds a
# wide tree gets no load at its own output. Delay cells and scan paths are left out.
set reused [reuse_tree_inputs]
puts "eco: $reused inputs taken from existing buffers and inverters"

# A new load far from its driver is fed through a buffer beside the driver, so
# that the paths of the base on that net keep their timing.
lassign [feed_far_loads] far_count buffered
puts "eco: $far_count far loads, $buffered fed through a spare buffer beside the driver"

# spares taken, by kind, with their distance from the aim
write_spare_report $reports/spares.rpt

# The nets whose pins changed lose their wiring, and are routed in a session of their own.
release_changed_nets $results/changed_nets.txt

write_def $results/eco.def
