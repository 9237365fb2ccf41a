# slow and fast corners, cells before macros so that picoseconds stay the time unit
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_2*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_2048x39.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_64x256.lib
}
