set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

source [file dirname [file normalize [info script]]]/corners.tcl
read_db $::env(START_DB)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set chain_limit 800
set log_prefix eco_fix
source [file dirname [file normalize [info script]]]/eco_common.tcl

# The start's wires are extracted before anything changes, for the hold estimate below.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set touched [dict create]
set added {}
set serial 0

# registers by name
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set database_register([register_name [$inst getName]]) $inst
  }
}

proc register_inst {name} {
  global database_register
  if {![info exists database_register($name)]} {
    error "eco_fix: no register $name in the start database"
  }
  return $database_register($name)
}

# free spares by kind: a spare is free while every input it has is on a tie net of its group
proc tied {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_\w+_tie_(low|high)$} [$net getName]]}]
}

set free_spares [dict create]
set free_by_group [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [string match TIE* $master]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} {
      continue
    }
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    if {![tied [$iterm getNet]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares $master $inst
    regexp {^spare_([a-z]+)} [$inst getName] -> group
    dict incr free_by_group $group
  }
}
puts "eco_fix: free spares by group: [join [lmap {group count} $free_by_group {format "%s %d" $group $count}] {, }]"
set spare_distances {}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_fix: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# registers in the fan-in of a net, through at most depth gates
proc fanin_registers {net depth} {
  set found {}
  set iterm [driver $net]
  if {$iterm eq ""} {
    return $found
  }
  set inst [$iterm getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [list [register_name [$inst getName]]]
  }
  if {$depth == 0} {
    return $found
  }
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "SIGNAL" && ![$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend found {*}[fanin_registers [$pin getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

proc gate {master pins} {
  set cell [new_cell ${master}_ASAP7_75t_L]
  foreach {pin net} $pins {
    attach [$cell findITerm $pin] $net
  }
  return $cell
}

proc out {cell} {
  return [output_net $cell Y]
}

# logic values
# A net is evaluated from the Liberty functions of its drivers, back to register outputs
# and ports whose values are given by name. The flops give QN.
proc pin_function {master pin} {
  global functions
  if {![info exists functions($master,$pin)]} {
    set pins [get_lib_pins */$master/$pin]
    if {[llength $pins] == 0} {
      error "eco_fix: no function of $master/$pin"
    }
    set functions($master,$pin) [get_property [lindex $pins 0] function]
  }
  return $functions($master,$pin)
}

proc net_value {net leaves} {
  foreach bterm [$net getBTerms] {
    if {![dict exists $leaves [$bterm getName]]} {
      error "eco_fix: port [$bterm getName] has no value"
    }
    return [dict get $leaves [$bterm getName]]
  }
  set source [driver $net]
  if {$source eq ""} {
    error "eco_fix: net [$net getName] has no driver"
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set name [register_name [$inst getName]]
    if {![dict exists $leaves $name]} {
      error "eco_fix: register $name has no value"
    }
    return [expr {![dict get $leaves $name]}]
  }
  set values {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
      lappend values [[$iterm getMTerm] getName] [net_value [$iterm getNet] $leaves]
    }
  }
  set values [lsort -stride 2 -index 0 -decreasing $values]
  set text [string map [concat $values {* && + ||}] [pin_function $master [[$source getMTerm] getName]]]
  return [expr $text]
}

# inputs of the gates in the fan-in of a net, nearest first, as pin and net pairs
proc cone_inputs {net depth} {
  set found {}
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach node $front {
      set source [driver $node]
      if {$source eq "" || [string match SDF* [[[$source getInst] getMaster] getName]]} {
        continue
      }
      foreach iterm [[$source getInst] getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found [list $iterm [$iterm getNet]]
          lappend next [$iterm getNet]
        }
      }
    }
    set front [lsort -unique $next]
  }
  return $found
}

# the first net of a list that reads only the registers that a pattern names, and whose
# function over all the given leaf values is the wanted one or its complement, with the
# polarity found; with prefer_same, a complement only where no net has the function itself
proc find_term {pairs pattern cases wanted {prefer_same 0}} {
  set backup {}
  foreach pair $pairs {
    set net [lindex $pair 1]
    set registers [fanin_registers $net 6]
    if {[llength $registers] == 0 || [llength [lsearch -all -inline -not -regexp $registers "^($pattern)\$"]] > 0} {
      continue
    }
    set same 1
    set inverse 1
    foreach leaves $cases expected $wanted {
      if {[catch {net_value $net $leaves} value]} {
        set same 0
        set inverse 0
        break
      }
      if {$value != $expected} {
        set same 0
      } else {
        set inverse 0
      }
    }
    if {$same} {
      return [list $net 1]
    }
    if {$inverse && !$prefer_same} {
      return [list $net 0]
    }
    if {$inverse && [llength $backup] == 0} {
      set backup [list $net 0]
    }
  }
  return $backup
}

# held address, strobe, write flag and data
set address_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_n [register_output "u_ring_node.core_address\[$bit\]"]
}
lassign $address_n a0 a1 a2 a3 a4 a5 a6 a7
set access_n [register_output u_ring_node.core_access]
set write_n [register_output u_ring_node.core_write]
set data_n [register_output {u_ring_node.core_write_data[0]}]

# The response error is the unmapped-address term or the core not ready or in reset. Both
# terms are found in its next state by their function, whatever gates synthesis chose.
set error_flop [register_inst u_ring_node.core_response_error]
set error_inputs [cone_inputs [input_net $error_flop D] 4]

set cases {}
set wanted {}
for {set address 0} {$address < 256} {incr address} {
  set leaves {}
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set leaves "u_ring_node.core_address\[$bit\]" [expr {($address >> $bit) & 1}]
  }
  lappend cases $leaves
  lappend wanted [expr {$address < 8 || ($address >= 0x10 && $address <= 0x19)}]
}
set found [find_term $error_inputs {u_ring_node\.core_address\[[0-7]\]} $cases $wanted]
if {[llength $found] == 0} {
  error "eco_fix: no net of the response error's next state is the mapped-address term"
}
lassign $found address_term address_positive

# ready and not in reset, with the reset as the synchronizer gives it
proc core_reset {leaves} {
  if {[dict get $leaves scan_mode]} {
    return [expr {![dict get $leaves rst_n]}]
  }
  return [expr {![dict get $leaves u_core_reset_sync.second_stage_n]}]
}

set cases {}
set wanted {}
set reset_wanted {}
foreach ready {0 1} second {0 1} scan_mode {0 1} pin {0 1} {
  set leaves [dict create u_tag_pipeline.core_ready $ready u_core_reset_sync.second_stage_n $second scan_mode $scan_mode rst_n $pin]
  lappend cases $leaves
  lappend wanted [expr {$ready && ![core_reset $leaves]}]
  lappend reset_wanted [expr {![core_reset $leaves]}]
}
set found [find_term $error_inputs {u_tag_pipeline\.core_ready|u_core_reset_sync\.second_stage_n} $cases $wanted]
if {[llength $found] == 0} {
  error "eco_fix: no net of the response error's next state is the core ready and not in reset"
}
lassign $found ready_term ready_positive

# the inverted core reset, among the nets fed by the reset synchronizer
set reset_pairs {}
set front [list [register_output u_core_reset_sync.second_stage_n]]
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach node $front {
    foreach iterm [$node getITerms] {
      if {![$iterm isOutputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend reset_pairs [list $output [$output getNet]]
          lappend next [$output getNet]
        }
      }
    }
  }
  set front [lsort -unique $next]
}
set found [find_term $reset_pairs {u_core_reset_sync\.second_stage_n} $cases $reset_wanted 1]
if {[llength $found] == 0} {
  error "eco_fix: no net fed by the reset synchronizer is the inverted core reset"
}
lassign $found reset_term reset_positive
puts "eco_fix: mapped term [$address_term getName] ([expr {$address_positive ? {mapped} : {unmapped}}]),\
 ready term [$ready_term getName] ([expr {$ready_positive ? {ready} : {not ready}}]),\
 reset [$reset_term getName] ([expr {$reset_positive ? {inverted} : {true}}])"

# decode of 0x09, with the core ready and not in reset
set ready [expr {$ready_positive ? $ready_term : [out [gate INVx1 [list A $ready_term]]]}]
set reset_n [expr {$reset_positive ? $reset_term : [out [gate INVx1 [list A $reset_term]]]}]
set upper [gate NAND3x1 [list A $a7 B $a6 C $a5]]
set lower [gate NAND3x1 [list A $a4 B $a2 C $a1]]
set ones [gate NOR2x1 [list A $a3 B $a0]]
set zeros [gate NOR2x1 [list A [out $upper] B [out $lower]]]
set match_n [gate NAND2x1 [list A [out $zeros] B [out $ones]]]
set match [gate INVx1 [list A [out $match_n]]]
set served_n [gate NAND2x1 [list A [out $match] B $ready]]

# error: the mapped term gains 0x09 at every pin of the error's cone that reads it
set address_pins {}
foreach pair $error_inputs {
  if {[lindex $pair 1] eq $address_term} {
    lappend address_pins [lindex $pair 0]
  }
}
if {$address_positive} {
  set unmapped [gate AOI21x1 [list A1 [out $zeros] A2 [out $ones] B $address_term]]
  set term_fixed [out [gate INVx1 [list A [out $unmapped]]]]
} else {
  set mapped [gate INVx1 [list A $address_term]]
  set term_fixed [out [gate AOI21x1 [list A1 [out $zeros] A2 [out $ones] B [out $mapped]]]]
}
foreach iterm $address_pins {
  attach $iterm $term_fixed
}
puts "eco_fix: response error cut at [join [lmap iterm $address_pins {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]"

# The clock of a flop is traced back through the tree's buffers and inverters to its port.
# A clock gate on the way is named instead.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set master [[[$source getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "$master [[$source getInst] getName]"
    }
    set net [input_net [$source getInst] A]
  }
  return "no driver"
}

# the new register, a free spare flop of the ring cluster beside the response data, on an
# ungated leaf of the core clock so that every load and clear gets its edge
set data_flop [register_inst {u_ring_node.core_response_data[0]}]
set control [take_spare SDFHx1_ASAP7_75t_L {*}[$data_flop getLocation] spare_ring_*]
if {[[$control findITerm CLK] getNet] eq "NULL" || [[$control findITerm SE] getNet] eq "NULL"} {
  error "eco_fix: spare flop [$control getName] has no clock or scan enable"
}
set control_clock [clock_source [$control findITerm CLK]]
if {$control_clock ne "port clk"} {
  error "eco_fix: spare flop [$control getName] is clocked from $control_clock, not from an ungated leaf of clk"
}
set control_n [output_net $control QN]
puts [format "eco_fix: new register u_ring_node.u_registers.reserve_control on %s, %.1f um from u_ring_node.core_response_data\[0\]" \
  [$control getName] [expr {[lindex $spare_distances end 2] / 1000.0}]]

# load d[0] on a served write of 0x09, hold otherwise, clear in reset
set load [gate NOR3x1 [list A [out $served_n] B $access_n C $write_n]]
set load_n [gate INVx1 [list A [out $load]]]
set keep_n [gate NAND2x1 [list A [out $load_n] B $reset_n]]
set next [gate OAI22x1 [list A1 [out $load_n] A2 $data_n B1 [out $keep_n] B2 $control_n]]
attach [$control findITerm D] [out $next]

# Read data bit 0 is the old next state ORed with a served access of 0x09 that is not a
# load, while the bit is set. The access and write flags enter through their QN and the
# load, so no inverter of theirs, on the ring counters' paths, takes a load.
set data_next [input_net $data_flop D]
set read_term [gate NOR3x1 [list A [out $served_n] B $access_n C $control_n]]
set data_or_n [gate AOI21x1 [list A1 [out $read_term] A2 [out $load_n] B $data_next]]
set data_or [gate INVx1 [list A [out $data_or_n]]]
attach [$data_flop findITerm D] [out $data_or]

set disable [gate INVx2 [list A $control_n]]

# The reserve NOR2 of the ECO, where the count and class terms meet, gives way to a NOR3
# of the reserve cluster with the disable as its third input. The NOR2 keeps its inputs
# and loses its load.
set reserve_gate ""
foreach net [tree_points [register_output u_tracker.free_available] 0] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "B" &&
        [string match AOI21* [[[$iterm getInst] getMaster] getName]]} {
      set reserve_gate [$iterm getInst]
    }
  }
}
if {$reserve_gate eq ""} {
  error "eco_fix: no AOI21 takes u_tracker.free_available at B"
}
set reserve_nor2 [[driver [input_net $reserve_gate A1]] getInst]
if {![string match NOR2* [[$reserve_nor2 getMaster] getName]]} {
  error "eco_fix: the reserve term [$reserve_gate getName]/A1 is not driven by a NOR2"
}
set reserve_nor3 [gate NOR3x1 [list A [input_net $reserve_nor2 A] B [input_net $reserve_nor2 B] C [out $disable]]]
attach [$reserve_gate findITerm A1] [out $reserve_nor3]
puts "eco_fix: reserve term [$reserve_nor2 getName] replaced at [$reserve_gate getName]/A1"

# The event register of the ECO is the one spare flop of the reserve cluster that is taken.
# Its next state is a NOR2, which gives way to a NOR3 with the disable in the same way.
set event_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_reserve_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] &&
      ![tied [input_net $inst D]]} {
    lappend event_flops $inst
  }
}
if {[llength $event_flops] != 1} {
  error "eco_fix: [llength $event_flops] spare flops of the reserve cluster are taken, not one"
}
set event_flop [lindex $event_flops 0]
set event_nor2 [[driver [input_net $event_flop D]] getInst]
if {![string match NOR2* [[$event_nor2 getMaster] getName]]} {
  error "eco_fix: the next state of [$event_flop getName] is not a NOR2"
}
set event_nor3 [gate NOR3x1 [list A [input_net $event_nor2 A] B [input_net $event_nor2 B] C [out $disable]]]
attach [$event_flop findITerm D] [out $event_nor3]
puts "eco_fix: event register [$event_flop getName], next state [$event_nor2 getName] replaced"

puts "eco_fix: [llength $added] cells to bind to spares"

trace_chains

# binding to spares
# The two NOR3 aim at their loads in the reserve cluster, and the disable inverter at the
# new register. The ring gates settle between their drivers and loads. Each takes the
# nearest free spare of its kind in its cluster.
set aim [dict create]
dict set aim [$reserve_nor3 getName] [pin_place [$reserve_gate findITerm A1]]
dict set aim [$event_nor3 getName] [pin_place [$event_flop findITerm D]]
dict set aim [$disable getName] [$control getLocation]
set reserve_cells [list $reserve_nor3 $event_nor3]
set aim [settle_aims $added [list $reserve_nor3 $event_nor3 $disable] $aim]

set bound {}
foreach inst $added {
  if {![dict exists $aim [$inst getName]]} {
    error "no place to aim [$inst getName] at"
  }
  if {[lsearch -exact $reserve_cells $inst] >= 0} {
    lappend bound [bind_spare $inst {*}[dict get $aim [$inst getName]] spare_reserve_*]
  } else {
    lappend bound [bind_spare $inst {*}[dict get $aim [$inst getName]] spare_ring_* 1]
  }
}
set added $bound

set reused [reuse_tree_inputs]
puts "eco_fix: $reused inputs taken from existing buffers and inverters"

lassign [feed_far_loads] far_count buffered
puts "eco_fix: $far_count far loads, $buffered fed through a spare buffer beside the driver"

# hold before routing
# Nets whose pins changed lose their extracted wires, so their paths are timed faster
# than they will be once routed. A path through a new gate below the target gets the
# free spare delay cell nearest its endpoint, between the endpoint and its net, when a
# new cell drives that net, so that every path that the cell delays is a new one. Any
# other endpoint, such as a load of the accept term, stops the stage.
set unchanged {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    lappend unchanged [$net getName]
  }
}
write_spef -nets $unchanged $results/start.spef
read_spef $results/start.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set hold_target [expr {[info exists ::env(HOLD_TARGET_PS)] ? $::env(HOLD_TARGET_PS) : 0.0}]

proc new_path_holds {} {
  global added
  set worst [dict create]
  foreach inst $added {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach path [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -corner fast \
        -group_path_count 20 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
        dict set worst $endpoint $slack
      }
    }
  }
  return $worst
}

set delay_cells 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  dict for {endpoint slack} [new_path_holds] {
    if {$slack < $hold_target} {
      lappend short $endpoint $slack
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach {endpoint slack} $short {
    regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set source [driver $net]
    if {$source eq "" || [lsearch -exact $added [$source getInst]] < 0} {
      error [format "eco_fix: hold at %s %.1f ps, an endpoint that paths of the start share, takes no delay cell" \
        $endpoint $slack]
    }
    lassign [pin_place $iterm] x y
    set delay [take_spare HB1xp67_ASAP7_75t_L $x $y spare_* 1]
    set fed [output_net $delay Y]
    attach $iterm $fed
    attach [$delay findITerm A] $net
    lappend added $delay
    incr delay_cells
    puts [format "eco_fix: hold at %s %.1f ps, below %.1f ps: delay cell %s bound, %.1f um away" $endpoint $slack \
      $hold_target [$delay getName] [expr {[lindex $spare_distances end 2] / 1000.0}]]
  }
}
set worst_hold 1e9
dict for {endpoint slack} [new_path_holds] {
  set worst_hold [expr {min($worst_hold, $slack)}]
  if {$slack < $hold_target} {
    error [format "eco_fix: hold at %s stays %.1f ps after %d delay cells" $endpoint $slack $delay_cells]
  }
}
puts [format "eco_fix: %d delay cells bound, worst hold of a new path before routing %.1f ps (target %.1f ps)" \
  $delay_cells $worst_hold $hold_target]

write_spare_report $reports/spares.rpt
release_changed_nets $results/changed_nets.txt

write_def $results/eco.def
