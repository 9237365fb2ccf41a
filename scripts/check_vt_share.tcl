set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}

# limits, from the specification unless a file names others
set limits [dict create slvt_share_pct 35.0]
if {[info exists ::env(LIMITS)] && $::env(LIMITS) ne ""} {
  set file [open $::env(LIMITS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\w+)\s+([-0-9.]+)\s*$} $line -> key value]} {
      dict set limits $key $value
    }
  }
  close $file
}

read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# logic cells by threshold voltage; fill, decaps, taps and macros are not counted
set counts [dict create L 0 SL 0 R 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "info cells: %d logic cells, %d LVT, %d SLVT, %d RVT, %d of no known flavour" \
  $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts other]]

set share [expr {$total == 0 ? 100.0 : 100.0 * [dict get $counts SL] / $total}]
set limit [dict get $limits slvt_share_pct]
set passed [expr {$total > 0 && $share <= $limit}]
puts [format "%s slvt_share: %.1f%% of %d cells, %.1f%% at most" [expr {$passed ? "pass" : "fail"}] $share $total $limit]
exit [expr {$passed ? 0 : 1}]
