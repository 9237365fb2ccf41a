# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256}]

# port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# host channels
set_input_delay {*}$core -max $host_budget [get_ports -filter "direction == input" {m2s_req_* m2s_rwd_* s2m_cmp_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {m2s_req_* m2s_rwd_* s2m_cmp_*}]
set_output_delay {*}$core -max $host_budget [get_ports -filter "direction == output" {m2s_req_* m2s_rwd_* s2m_cmp_*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {m2s_req_* m2s_rwd_* s2m_cmp_*}]

# back-invalidate snoops and responses
set_input_delay {*}$core -max $snoop_budget [get_ports -filter "direction == input" {s2m_bisnp_* m2s_birsp_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {s2m_bisnp_* m2s_birsp_*}]
set_output_delay {*}$core -max $snoop_budget [get_ports -filter "direction == output" {s2m_bisnp_* m2s_birsp_*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {s2m_bisnp_* m2s_birsp_*}]

# peer DMA writes and completions
set_input_delay {*}$core -max $dma_budget [get_ports -filter "direction == input" dma_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" dma_*]
set_output_delay {*}$core -max $dma_budget [get_ports -filter "direction == output" dma_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" dma_*]

# memory controller requests and credits
set_input_delay {*}$core -max $memory_budget [get_ports -filter "direction == input" mc_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" mc_*]
set_output_delay {*}$core -max $memory_budget [get_ports -filter "direction == output" mc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" mc_*]

# register ring and node strap
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_node_id*}]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan chains, 15 on clk and the last on ring_clk
set core_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max $scan_core_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_core_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max $scan_ring_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max $scan_ring_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# resets, each sampled by its own domain
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# rst_n and ring_rst_n may move at any time and reach only synchronizers (or, in test,
# the reset bypass), so their wire is bounded by one period of the mode's core clock
set_max_delay -ignore_clock_latency $asynchronous_bound -from [get_ports {rst_n ring_rst_n}]
# no hold relation exists to an edge of either clock for an asynchronous pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# The ring node holds address and data stable until its request or acknowledge
# has passed a two-flop synchronizer, so every crossing bit needs only to settle
# within one core period, well inside the two receiving cycles of the handshake.
set_max_delay -ignore_clock_latency $asynchronous_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# same bound from the ring side, for the request, the ring reset state and the held address and data
set_max_delay -ignore_clock_latency $asynchronous_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# the two clocks have no fixed phase, so no hold relation exists across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# likewise from the ring side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
