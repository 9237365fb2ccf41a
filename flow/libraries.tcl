set_thread_count $::env(THREADS)

set platform_dir $::env(PLATFORM_DIR)

# slow corner, cells before macros so that picoseconds stay the time unit
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib

# wire values
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
