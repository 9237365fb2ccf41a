set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
file mkdir $results
set_thread_count $::env(THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}

# Every net but the changed ones comes in as special wiring, which the router keeps as
# it is. The scratch layout is read from DEF, since reading the base database crashes.
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]

# The router tells clock nets by their timing, so the libraries and clocks are read
# for the clock layers to apply.
source [file dirname [file normalize [info script]]]/libraries.tcl
read_sdc $::env(FUNC_SDC)

proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr open_nets
  }
}
puts "eco_route: $open_nets nets to route"

# signals on M2 to M7, clocks from M4 up, as in the base
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $results/congestion.rpt -verbose

set drc_report $results/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set antenna_faults [check_antennas -report_file $results/antenna.rpt]
puts "eco_route: $antenna_faults antenna violations"

# result
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[pin_count $net] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {![file exists $drc_report]} {
  error "the router wrote no DRC report"
}

# Held wires of a rule net overlap their own keep-out blockages, and the router flags
# them. Such markers, between held nets and blockages alone, are not counted.
set violations 0
set keepout_markers 0
set markers 0
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set held_only [expr {[string first "obstruction:" $sources] >= 0}]
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[string match "obstruction:*" $source]} {
      continue
    }
    set net NULL
    if {[string match "net:*" $source]} {
      set net [$block findNet [string range $source 4 end]]
    }
    if {$net eq "NULL" || ![$net isSpecial]} {
      set held_only 0
    }
  }
  if {$held_only} {
    incr keepout_markers
  } else {
    incr violations
  }
}
close $channel
if {$markers != $violations + $keepout_markers} {
  error "$markers markers in $drc_report, [expr {$violations + $keepout_markers}] with sources"
}

puts "eco_route: $routed nets routed, $violations violations, $keepout_markers keep-out markers of held nets"

# a failed route is kept under another name for a look, never as the result
file delete -force $results/routed.def
if {[llength $unrouted] > 0 || $violations > 0} {
  write_def $results/rejected.def
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets left unrouted: [lrange $unrouted 0 4]"
}
if {$violations > 0} {
  error "$violations router violations left, see $drc_report"
}
write_def $results/routed.def
