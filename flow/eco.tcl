set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl

read_db $::env(FINAL_DB)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set_wire_rc -clock -layer M5
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set chain_limit 800

# changed registers of the base
set changed_registers {u_ring_node.core_response_data[4]}

# names without the mapping suffix
proc register_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  return $name
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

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
  return [odb::dbNet_create $block eco_net_$serial]
}

proc new_cell {master} {
  global block db serial added
  incr serial
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_cell_$serial]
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

global_route -start_incremental

# new registers
# Each joins the clock leaf, the scan enable and the chain of the register of the
# base that shares its clock net in the new netlist and most of its name.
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
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $new_master($inst) -> drive flavour]} {
    error "register $name is a $new_master($inst), which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [database_name $inst]]
  lappend added $flop
  set base $database_register($neighbour)
  attach [$flop findITerm CLK] [[$base findITerm CLK] getNet]
  attach [$flop findITerm SE] [[$base findITerm SE] getNet]
  set database_register($name) $flop
  lappend new_flops [list $flop $base $inst]
  puts "eco: new register $name beside $neighbour"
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
proc register_output {name} {
  global database_register
  if {![info exists database_register($name)]} {
    error "no register $name in the database"
  }
  return [output_net $database_register($name) QN]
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

set available [register_output u_tracker.free_available]
set count_low [new_cell AO21x1_ASAP7_75t_L]
attach [$count_low findITerm A1] [register_output {u_tracker.free_entries[1]}]
attach [$count_low findITerm A2] [register_output {u_tracker.free_entries[0]}]
attach [$count_low findITerm B] [register_output {u_tracker.free_entries[2]}]
set reserve [new_cell AND5x1_ASAP7_75t_L]
attach [$reserve findITerm A] [register_output {u_ingress.candidate_kind[1]}]
attach [$reserve findITerm B] [register_output {u_tracker.free_entries[5]}]
attach [$reserve findITerm C] [register_output {u_tracker.free_entries[4]}]
attach [$reserve findITerm D] [register_output {u_tracker.free_entries[3]}]
attach [$reserve findITerm E] [output_net $count_low Y]
set gate [new_cell OR2x2_ASAP7_75t_L]
set gated [output_net $gate Y]
set moved 0
foreach load [$available getITerms] {
  if {[$load isOutputSignal] || [scan_path $load]} {
    continue
  }
  attach $load $gated
  incr moved
}
attach [$gate findITerm A] $available
attach [$gate findITerm B] [output_net $reserve Y]
puts "eco: reserve gate on u_tracker.free_available, $moved loads moved"

# sweep of dead gates
proc live {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc sweep {net} {
  global removed
  if {[live $net]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[boundary $master] || [$inst isDoNotTouch]} {
      continue
    }
    set dead 1
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net && [live [$pin getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![$pin isOutputSignal]} {
        lappend inputs $pin_net
      }
      touch $pin_net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

foreach net $old_inputs {
  sweep $net
}
puts "eco: [llength $added] cells added, $matched gates of the base used again, $removed removed"

# scan chains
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

foreach entry $new_flops {
  lassign $entry flop base
  set link [output_net $base QN]
  lassign [chain_link $link] next
  set own [output_net $flop QN]
  if {[string match *ITerm* $next]} {
    attach $next $own
  } else {
    touch $link
    $next disconnect
    $next connect $own
    touch $own
  }
  attach [$flop findITerm SI] $link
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

trace_chains

# placement
# A new cell aims at the drivers of its inputs and the loads of its outputs,
# a new register at its neighbour, and takes the nearest run of fill cells wide
# enough for it. Everything else is locked while the placer checks the result.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set aim [dict create]
foreach entry $new_flops {
  lassign $entry flop base
  dict set aim [$flop getName] [list [[$base getBBox] xMin] [[$base getBBox] yMin]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[string match SDF* [[$inst getMaster] getName]]} {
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

set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set runs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend runs $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
foreach y [dict keys $runs] {
  dict set runs $y [lsort -integer -index 0 [dict get $runs $y]]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc place_cell {inst aim_x aim_y} {
  global runs rows row_height fill_removed
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 1e18
  foreach y [dict keys $runs] {
    set distance_y [expr {abs($y - $aim_y)}]
    if {$distance_y > 40 * $row_height || $distance_y >= $best_cost} {
      continue
    }
    set items [dict get $runs $y]
    set count [llength $items]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $items $first 0]
      set cost [expr {abs($start - $aim_x) + $distance_y}]
      if {$cost >= $best_cost} {
        continue
      }
      set end $start
      set last $first
      while {$last < $count} {
        lassign [lindex $items $last] x w
        if {$x != $end} {
          break
        }
        set end [expr {$x + $w}]
        if {$end - $start >= $width} {
          break
        }
        incr last
      }
      if {$end - $start >= $width && $last < $count} {
        set best [list $y $first $last $start $end]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no room near the aim of [$inst getName]"
  }
  lassign $best y first last start end
  set items [dict get $runs $y]
  foreach item [lrange $items $first $last] {
    set fill [lindex $item 2]
    if {$fill ne ""} {
      odb::dbInst_destroy $fill
      incr fill_removed
    }
  }
  set rest {}
  if {$end > $start + $width} {
    set rest [list [list [expr {$start + $width}] [expr {$end - $start - $width}] ""]]
  }
  dict set runs $y [concat [lrange $items 0 [expr {$first - 1}]] $rest [lrange $items [expr {$last + 1}] end]]
  $inst setOrient [dict get $rows $y]
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
}

set fill_removed 0
foreach inst $added {
  if {![dict exists $aim [$inst getName]]} {
    error "no place to aim [$inst getName] at"
  }
  place_cell $inst {*}[dict get $aim [$inst getName]]
}

# Inputs of the new gates are taken from the nearest net of the same polarity in
# the buffer and inverter tree of their driver, as the reference "ECO reusing
# existing buffers and inverters" describes, so that a register that feeds a
# wide tree gets no load at its own output. Delay cells and scan paths are left out.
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

set reused 0
foreach inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" || [string match eco_net_* [$net getName]]} {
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
puts "eco: $reused inputs taken from existing buffers and inverters"

# A new load far from its driver is fed through a buffer beside the driver, so
# that the paths of the base on that net keep their timing.
set far [expr {20 * [$block getDefUnits]}]
set far_loads [dict create]
foreach inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" || [string match eco_net_* [$net getName]]} {
      continue
    }
    set place [driver_place $net]
    if {$place ne "" && abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) > $far} {
      dict lappend far_loads [$net getName] $iterm
    }
  }
}
foreach name [lsort [dict keys $far_loads]] {
  set net [$block findNet $name]
  set buffer [new_cell BUFx2_ASAP7_75t_L]
  set fed [output_net $buffer Y]
  foreach iterm [dict get $far_loads $name] {
    attach $iterm $fed
  }
  attach [$buffer findITerm A] $net
  place_cell $buffer {*}[driver_place $net]
}
puts "eco: [dict size $far_loads] far loads fed through a buffer"
puts "eco: $fill_removed fill cells taken out, [llength $added] cells added in all"

set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# routing of the nets whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "eco: $rerouted nets rerouted"

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
puts "eco: $antenna_faults antenna violations"

# timing on extracted wires, in both modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/snoop_filter_slice.spef
read_spef $results/snoop_filter_slice.spef

proc report_mode {mode} {
  global reports worst
  set file [open $reports/timing_$mode.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set worst [expr {min($worst, $slack)}]
      set line [format "%s %s %s: worst slack %.1f ps, tns %.1f ps" $mode $corner $check $slack \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      puts $file $line
      puts "eco: $line"
    }
  }
  close $file
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $reports/timing_$mode.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $reports/timing_$mode.rpt
}

foreach inst $added {
  if {[string match eco_cell_* [$inst getName]]} {
    report_checks -through [get_pins [$inst getName]/Y] -path_delay max -corner slow -digits 1 \
      -format end >> $reports/new_cells.rpt
  }
}
set worst 1e9
report_mode func
read_sdc $shift_sdc
report_mode shift
read_sdc $func_sdc

# The stage has no repair of its own, so a change that misses timing stops here.
if {$worst < 0} {
  error [format "the change misses timing by %.1f ps" [expr {-$worst}]]
}

write_db $results/snoop_filter_slice.odb
write_def $results/snoop_filter_slice.def
