# snoop-filter slice, 1 GHz grade: limits from the specification

kind = "block"
kit = "asap7"

# planned size corrected to the synthesized count at the largest tracker depth
# (about 32,000 cells); the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for the static IR check, the 850 MHz figures scaled by the
# clock ratio 1000/850 and rounded up
[power]
macro_mw.fakeram7_2048x39 = 2.36
macro_mw.fakeram7_64x256 = 1.77

# core clock, 1 GHz in function and 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ring clock, 200 MHz in function and 100 MHz in scan shift
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# host channels
[[timing.port]]
name = "m2s_req_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "m2s_rwd_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "s2m_cmp_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# back-invalidate snoops and responses
[[timing.port]]
name = "s2m_bisnp_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "m2s_birsp_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# peer DMA writes and their completions
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# memory controller requests and credits
[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# register ring, on the ring clock
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_node_id*"
modes = ["func"]
input_ns = [0.0, 2.5]

# outline at 52% starting utilization of the frozen netlist, 285.55 x 252.72 um
[[goal]]
figure = "die_area_um2"
max = 72200

# the ten SRAM macros, by LEF or Liberty area
[[goal]]
figure = "macro_area_um2"
min = 29800

# throughput and latency from the workload
[[goal]]
figure = "bench_nowrite_accepts_per_kcycle"
min = 1000

[[goal]]
figure = "bench_write_accepts_per_kcycle"
min = 500

[[goal]]
figure = "bench_mc_latency_max_cycles"
max = 9
