# The accept loop runs from the candidate register and the tracker entries through the
# line compare and the accept to the allocation, the queue pops and the reload of the
# candidate register. Its routed slack is set against the estimate of the specification.
proc loop_slack {from to} {
  set paths [find_timing_paths -path_delay max -corner slow -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path in the accept loop"
  }
  return [get_property [lindex $paths 0] slack]
}

set loop_starts [get_cells {u_ingress.candidate_* u_tracker.entry*.u_entry.*}]
set loop_ends [get_cells {u_ingress.* u_tracker.free_* u_tracker.lookup_* u_tracker.*_claimed* u_tracker.*_room*
  u_tracker.entry*.u_entry.* u_tracker.u_lookup_gate.u_cell}]
set reserve_starts [get_cells {u_tracker.free_available* u_tracker.free_entries* u_ingress.candidate_kind*}]
set loop [loop_slack $loop_starts $loop_ends]
set reserve [loop_slack $reserve_starts $loop_ends]

# The reserve term of the ECO takes the registered free count and the class of the
# candidate through about three levels to the accept, beside the free-entry term.
set reserve_levels 3
set level_ps 30.0
set file [open $reports/accept_loop.rpt w]
puts $file [format "accept loop: worst slack %.1f ps at SS, of a period of %.0f ps" $loop \
  [get_property [get_clocks clk] period]]
puts $file [format "accept loop: registered terms (free entry, free count, class) to the loop ends: worst slack %.1f ps" $reserve]
puts $file [format "accept loop: margin left for the ECO reserve term, %d levels at %.0f ps: %.1f ps" \
  $reserve_levels $level_ps [expr {$reserve - $reserve_levels * $level_ps}]]
close $file
report_checks -path_delay max -corner slow -from $loop_starts -to $loop_ends -fields {slew cap fanout} -digits 1 \
  >> $reports/accept_loop.rpt
report_checks -path_delay max -corner slow -from $reserve_starts -to $loop_ends -fields {slew cap fanout} -digits 1 \
  >> $reports/accept_loop.rpt
puts [format "final: accept loop worst slack %.1f ps, from the registered terms %.1f ps" $loop $reserve]

# A spare flop that reaches the loop ends is a register of a metal-only change, such as
# RESERVE_CONTROL, whose output enters the reserve term.
# Scan inputs are left out, since every spare flop reaches them through its chain.
set spare_flops [get_cells -quiet -filter "ref_name =~ SDF*" spare_*]
set loop_data {}
foreach pin [get_pins -of_objects $loop_ends -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {SI SE CLK}} {
    lappend loop_data $pin
  }
}
set spare_paths {}
if {[llength $spare_flops] > 0} {
  set spare_paths [find_timing_paths -path_delay max -corner slow -from $spare_flops -to $loop_data -group_path_count 1]
}
if {[llength $spare_paths] > 0} {
  set spare_slack [get_property [lindex $spare_paths 0] slack]
  set file [open $reports/accept_loop.rpt a]
  puts $file [format "accept loop: spare flops of a metal-only change to the loop ends: worst slack %.1f ps" $spare_slack]
  close $file
  report_checks -path_delay max -corner slow -from $spare_flops -to $loop_data -fields {slew cap fanout} -digits 1 \
    >> $reports/accept_loop.rpt
  puts [format "final: accept loop from spare flops %.1f ps" $spare_slack]
}

# the ten worst paths of each check, by startpoint, endpoint and slack
proc report_worst {mode} {
  global reports
  set file $reports/worst_paths_$mode.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 > $file
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 >> $file
}
report_worst func
