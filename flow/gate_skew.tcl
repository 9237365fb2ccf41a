# useful skew for clock gates
# A clock gate drives its flops through a subtree of its own, so the tree clocks the gate
# early by the delay of that subtree. An enable that comes late, from an input port or
# from the accept loop, can then miss the gate's setup check. A gate that still misses
# after setup repair takes the SLVT flavour of its cell and, if that is not enough, one
# BUFx2 ahead of its clock pin, which moves the gate and its flops about 30 ps later at
# SS. Every other flop keeps its clock, so the mean arrival that the port budgets count
# from moves little. Timing repair follows.
set skew_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set skewed 0
set swapped 0

proc enable_slack {gate} {
  return [get_property [get_pins [$gate getName]/ENA] slack_max]
}

proc clock_arrival {gate} {
  return [get_property [get_pins [$gate getName]/CLK] arrival_max]
}

foreach gate [$block getInsts] {
  if {![regexp {^ICG(x\d+)_ASAP7_75t_L$} [[$gate getMaster] getName] -> size] || [enable_slack $gate] >= 0} {
    continue
  }
  set before_slack [enable_slack $gate]
  set before_arrival [clock_arrival $gate]
  $gate swapMaster [$db findMaster ICG${size}_ASAP7_75t_SL]
  incr swapped
  estimate_parasitics -placement
  if {[enable_slack $gate] < 0} {
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $skew_buffer gate_skew_buffer_$skewed]
    set delayed [odb::dbNet_create $block gate_skew_clock_$skewed]
    $delayed setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    $clock_pin connect $delayed
    lassign [$gate getLocation] x y
    $buffer setLocation [expr {$x - [$skew_buffer getWidth]}] $y
    $buffer setPlacementStatus PLACED
    incr skewed
    estimate_parasitics -placement
  }
  puts [format "cts: gate %s, enable slack %.1f ps, then %.1f ps with the SLVT cell and %.1f ps of clock delay" \
    [$gate getName] $before_slack [enable_slack $gate] [expr {[clock_arrival $gate] - $before_arrival}]]
}
puts "cts: $swapped clock gates on SLVT, $skewed of them clocked later"
global_connect
detailed_placement
