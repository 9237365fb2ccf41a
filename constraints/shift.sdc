source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# test control
# scan_en is high while the chains shift, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high throughout test, so the reset pins bypass both synchronizers
set_case_analysis 1 [get_ports scan_mode]

# port budgets
# The tester is given 40% of the 10 ns shift period on each side of every port
# (4000 ps), the share that the host channels have of the core period. That
# leaves 6 ns for the wire between a scan port and the end of its chain.
set host_budget 4000
set snoop_budget 4000
set dma_budget 4000
set memory_budget 4000
set ring_budget 4000
set scan_core_budget 4000
set scan_ring_budget 4000

# asynchronous inputs and crossings settle within one shift period
set asynchronous_bound 10000

source constraints/common.sdc
