source /opt/signoff/sdc.tcl

# clocks
# The core period is 1176 ps unless a grade's constraints set their own first.
if {![info exists core_period]} {
  set core_period 1176
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# test control
# scan_en is low in functional operation, so scan muxes and clock-gate test enables stay closed
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low in functional operation, so both reset synchronizers are in the path
set_case_analysis 0 [get_ports scan_mode]

# port budgets by interface
set host_budget 470
set snoop_budget 530
set dma_budget 640
set memory_budget 420
set ring_budget 2500

# The scan ports carry nothing in this mode. They get the host channels' share
# of their clock's period (40%), so that no endpoint is left unconstrained.
set scan_core_budget 470
set scan_ring_budget 2000

# asynchronous inputs and crossings settle within one core period
set asynchronous_bound $core_period

source constraints/common.sdc
