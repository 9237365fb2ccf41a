set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set view $::env(VIEW)
set name snoop_filter_slice
file mkdir $results
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, a view can take another corner's delays.
set process [dict get {common SS slow SS fast FF} $view]
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib

read_db $::env(FINAL_DB)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set ::clock_tree_built 1

# abstract, netlist and the constraints of both modes as the layout reads them
if {$view eq "common"} {
  write_abstract_lef -bloat_occupied_layers $results/$name.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/$name.v
  foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc $results/$name.$mode.sdc
  }
  exit
}

# parasitics and the timing model of this corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$name.$view.spef
read_spef $results/$name.$view.spef

# The model is written without the input driver of the constraints, which would
# otherwise be counted into every arc and make hold at the next level look better.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$view $results/$name.$view.lib
