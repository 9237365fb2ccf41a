set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(SPLICED_DEF)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# the database comes before extraction, which drops the router's patches
write_db $results/snoop_filter_slice.odb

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

# paths through the spares that the change took, setup at the slow corner and hold at the fast
set taken [open $::env(SPARES_REPORT)]
foreach line [split [read $taken] \n] {
  set name [lindex $line 0]
  if {$name eq "" || [string match SDF* [lindex $line 1]]} {
    continue
  }
  report_checks -through [get_pins $name/Y] -path_delay max -corner slow -digits 1 -format end >> $reports/spare_paths.rpt
  report_checks -through [get_pins $name/Y] -path_delay min -corner fast -digits 1 -format end >> $reports/spare_paths.rpt
}
close $taken

set worst 1e9
report_mode func
read_sdc $::env(SHIFT_SDC)
report_mode shift
read_sdc $::env(FUNC_SDC)

# The stage has no repair of its own, so a change that misses timing stops here.
if {$worst < 0} {
  error [format "the change misses timing by %.1f ps" [expr {-$worst}]]
}
