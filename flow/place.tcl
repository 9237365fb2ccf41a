set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

read_db $::env(FLOORPLAN_DB)
source $flow_dir/libraries.tcl

# constraints, with every query that matches nothing counted
proc counted_query {command args} {
  set found [uplevel 1 [list ${command}_counted {*}$args]]
  if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
    lappend ::unmatched "$command $args"
  }
  return $found
}
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command ${command}_counted
  interp alias {} $command {} counted_query $command
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
foreach command $queries {
  interp alias {} $command {}
  rename ${command}_counted $command
}
if {[llength $unmatched] > 0} {
  error "constraints that match nothing: [join $unmatched {; }]"
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# first placement, spare cells, scan stitch by location, then placement with the chains
set density 0.6
global_placement -timing_driven -density $density
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $density

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# macros stay where the floorplan put them
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      [$inst getOrient] ni {R0 MY}} {
    error "macro [$inst getName] is not legal: [$inst getPlacementStatus] [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and each net one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $reports/check_setup.rpt
set check [open $reports/check_setup.rpt]
set setup_text [read $check]
close $check
if {[regexp {[1-9][0-9]* unconstrained endpoints?} $setup_text] || [regexp -nocase {unclocked|no clock} $setup_text]} {
  error "constraints leave endpoints open, see $reports/check_setup.rpt"
}

# timing at the slow corner on placement wires
estimate_parasitics -placement
report_worst_slack -max > $reports/timing.rpt
report_tns >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 >> $reports/timing.rpt
report_design_area > $reports/area.rpt
report_cell_usage >> $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

write_db $results/snoop_filter_slice.odb
write_def $results/snoop_filter_slice.def
write_verilog $results/snoop_filter_slice.v

# figures for the run record
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *WELLTAP* [$master getType]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / 1.0e6}]
puts [format "place: wns %.1f ps, tns %.1f ps, cells %d, cell area %.0f um2, utilization %.1f%%" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
