set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}

# slow and fast corners on the extracted parasitics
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
read_def $::env(FINAL_DEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# limits, from the specification unless a file names others
set limits [dict create]
foreach clock {clk ring_clk} {
  dict set limits ${clock}_insertion_ps 350.0
  dict set limits ${clock}_skew_ps 80.0
}
if {[info exists ::env(LIMITS)] && $::env(LIMITS) ne ""} {
  set file [open $::env(LIMITS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\w+)\s+([-0-9.]+)\s*$} $line -> key value]} {
      dict set limits $key $value
    }
  }
  close $file
}

set misses 0
proc verdict {passed item detail} {
  global misses
  if {$passed} {
    puts "pass $item: $detail"
  } else {
    puts "fail $item: $detail"
    incr misses
  }
}

# The latency of a sink is its rising clock arrival midway between early and late,
# so that the timing derates of the constraints do not count as skew.
proc latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# sinks: the clock pins of the flops and of the SRAMs, not those of the clock gates
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}

foreach clock {clk ring_clk} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  set macros 0
  foreach pin $macro_pins {
    if {[latency $pin $clock slow] ne ""} {
      lappend sinks $pin
      incr macros
    }
  }
  foreach corner {slow fast} {
    set times {}
    set unclocked 0
    foreach pin $sinks {
      set time [latency $pin $clock $corner]
      if {$time eq ""} {
        incr unclocked
      } else {
        lappend times [list $time [get_full_name $pin]]
      }
    }
    if {[llength $times] == 0} {
      verdict 0 ${clock}_sinks "$corner: no sink of $clock has a clock arrival"
      continue
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest earliest_pin
    lassign [lindex $times end] latest latest_pin
    puts [format "info %s_%s: %d sinks, %d of them SRAMs, %d without a clock arrival" \
      $clock $corner [llength $sinks] $macros $unclocked]
    set limit [dict get $limits ${clock}_insertion_ps]
    verdict [expr {$latest <= $limit && $unclocked == 0}] ${clock}_insertion_$corner \
      [format "%.1f ps at %s, %.0f ps at most" $latest $latest_pin $limit]
    set skew [expr {$latest - $earliest}]
    set limit [dict get $limits ${clock}_skew_ps]
    verdict [expr {$skew <= $limit}] ${clock}_skew_$corner \
      [format "%.1f ps from %s (%.1f ps), %.0f ps at most" $skew $earliest_pin $earliest $limit]
  }
}

puts "check_clock_tree: $misses missed"
exit [expr {$misses > 0 ? 1 : 0}]
