set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl

read_db $::env(ROUTED_DB)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

# gaps that the decaps left, plain fillers only since decaps can break spacing to routed wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
detailed_route -check_only -output_drc $reports/drc.rpt

# Database, DEF and netlist come before extraction, which drops the router's patches.
set name snoop_filter_slice
write_db $results/$name.odb
write_def $results/$name.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/$name.v

# extracted timing, one rule set for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$name.spef
read_spef $results/$name.spef

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc report_mode {mode} {
  global reports
  set file [open $reports/timing_$mode.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set line [format "%s %s %s: worst slack %.1f ps, tns %.1f ps" $mode $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      puts $file $line
      puts "final: $line"
    }
  }
  close $file
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $reports/timing_$mode.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $reports/timing_$mode.rpt
}

report_mode func
source [file dirname [info script]]/loop_report.tcl
report_clock_skew > $reports/clock.rpt
report_clock_latency >> $reports/clock.rpt

# limits on every net, the test nets under case analysis included
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
puts [format "final: %d slew, %d capacitance and %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
read_sdc $::env(SHIFT_SDC)
report_mode shift
report_worst shift

# figures for the run record
set block [ord::get_db_block]
set core [$block getCoreArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
puts [format "final: cells %d, cell area %.0f um2, utilization %.1f%%" \
  $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
