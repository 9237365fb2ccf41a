set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl

read_db $::env(CTS_DB)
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

proc report_stage {label} {
  global reports
  set file [open $reports/$label.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set line [format "%s %s %s: worst slack %.1f ps, tns %.1f ps" $label $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      puts $file $line
      puts "route: $line"
    }
  }
  close $file
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $reports/$label.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $reports/$label.rpt
}

# signals on M2 to M7 (M1 only inside cells), clocks from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global

# Repair on global routes, in both modes. Extraction took 3 to 6 ps off the fast-corner
# hold slack of the global routes, so this repair keeps 10 ps in hand.
set hold_margin 10
global_route -start_incremental

# Slew and load are held on the scan enable and test nets too, which the case
# analysis of either mode would hide from the repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_sdc $func_sdc
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
read_sdc $shift_sdc
repair_timing -hold -hold_margin $hold_margin
read_sdc $func_sdc

# A delay cell put at the driver end of a long net can break the slew limit at its load,
# so the limits are repaired once more and hold again after them.
repair_design
repair_timing -hold -hold_margin $hold_margin

# Every output port must leave through a buffer. The chains are linked again after the
# port buffers are made, so a chain may end on a bare flop output unless a repair happens
# to buffer it. Such a port gets a port buffer beside its pin, held as the others are.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  while {[$block findInst port_buffer_$index] ne "NULL" || [$block findNet port_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
  set inner [odb::dbNet_create $block port_net_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "route: port buffer $index put on [$bterm getName]"
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_stage repaired
write_db $results/snoop_filter_slice_global.odb

# A layout that misses setup by more than 5% of the period on global routes is not worth
# a detailed route, so the run stops here.
set setup_limit [expr {-0.05 * [get_property [get_clocks clk] period]}]
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$worst < $setup_limit} {
  error [format "setup misses by %.1f ps after global routing, more than %.0f ps" $worst [expr {-$setup_limit}]]
}

# antenna rules, if the technology has any
set antenna_faults [check_antennas -report_file $reports/antenna_global.rpt]
if {$antenna_faults > 0} {
  repair_antennas
  detailed_placement
  check_placement
}

# Decaps fill the rows ahead of the router, which then keeps its wires clear of their
# metal. Plain fillers alone would take about a million instances in this core.
set fill_masters {}
foreach vt {L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antenna_faults antenna violations"

write_db $results/snoop_filter_slice.odb
write_def $results/snoop_filter_slice.def
