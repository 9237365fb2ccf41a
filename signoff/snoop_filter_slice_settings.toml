# macros, inserted scan ports, drivers and loads, and crossings, the same for every
# configuration of the slice

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# drivers and loads of the specification; shift-mode budgets are the project's own
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock-domain crossings of the ring node and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request", "u_ring_node.core_acknowledge", "u_tag_pipeline.core_ready"]
reason = "the four-phase request and acknowledge of a ring access and the core-ready status, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage_n"]
reason = "the core reset pin is released through the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage_n"]
reason = "the ring reset pin is released through the two-flop reset synchronizer of ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_write_data"]
reason = "held in ring-side flops from the request until the acknowledge; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_response_data", "u_ring_node.core_response_error"]
reason = "held in core-side flops until the request falls; the ring side takes them on the synchronized acknowledge"

# the directory ECC at the ports, with tags over all 27 bits: the main bench's tags are at most
# 12, so most terms of each syndrome equation see no 1 there
[[extra_bench]]
top = "directory_ecc_tb"
files = ["tb/models/fakeram7_2048x39.v", "tb/models/fakeram7_64x256.v", "tb/models/ICGx1_ASAP7_75t_L.v", "tb/directory_ecc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]
