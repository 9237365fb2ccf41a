# words: out, threads, effort, sdc, sdc_dir, libraries, parameters and files, each with its value
array set arg $argv
set out $arg(out)
file mkdir $out

set_thread_count $arg(threads)

# slow corner, LVT before SLVT, macros last so that picoseconds stay the time unit
read_liberty {*}$arg(libraries)

# cells kept out: the x4 flop has no scan twin, the rest as the platform bars them
set_dont_use {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L

# With a cell list, gates map onto those kinds alone, as the spare cells of a
# metal-only change offer them. Registers and clock gates map as usual.
if {[info exists arg(cells)] && $arg(cells) ne ""} {
    set_dont_use {*_ASAP7_75t_*}
    unset_dont_use {DFFHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_L}
    unset_dont_use $arg(cells)
}

# registers pair one to one with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design, flattened with dotted instance paths
set read_words {}
foreach parameter $arg(parameters) {
    lappend read_words -parameter $parameter
}
read_rtl -top snoop_filter_slice {*}$read_words {*}$arg(files)

read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

synthesize -effort $arg(effort) -stages $out/stages
write_netlist $out/snoop_filter_slice.synth.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/design_rules.txt

# summary
set cells 0
set slvt 0
set flops 0
set gates 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cells
    if {[string match *_SL $master]} { incr slvt }
    if {[string match DFF* $master]} { incr flops }
    if {[string match ICG* $master]} { incr gates }
    if {[string match fakeram* $master]} { incr macros }
}
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        set macro_area [expr {$macro_area + $cell_area}]
    } else {
        set area [expr {$area + $cell_area}]
    }
}
set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / ($cells - $macros)}]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
