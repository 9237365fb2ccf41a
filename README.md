# Corydon-SF snoop-filter slice

`snoop_filter_slice` is one back-invalidate snoop-filter slice of a CXL Type-3
shared-memory expander controller, one slice for each DDR5 channel. It keeps an
inclusive directory of the lines that up to four hosts may cache from its
channel, orders host requests, host writes and peer DMA writes to that channel,
and sends back-invalidate snoops so that DMA writes stay coherent. It is built
for the ASAP7 kit at 850 MHz as one flat hardened block with eight 2048x39 tag
macros and two 64x256 write-buffer macros. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![placed layout](runs/layout.png)

## Status

The base design is **signed off**: run full-3b gave `SIGNOFF PASS
snoop_filter_slice: 28 passed` and every own check passed. It is `make signoff`
at commit 7405c7c on the build that `make signoff --record` had made from an
empty folder and a clean checkout of ace2c63 (run full-3). No flow input differs
between the two commits. The RTL is frozen at commit 73ec268, and
`make trace-compare` holds the current RTL to the port traces of that commit.
The ECO revision is not built yet. Known weaknesses are listed in
[signoff/pending](signoff/pending), and the runs are described in
[runs/full-3.rst](runs/full-3.rst). The figures below are from run full-3, and
full-3b repeated them.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1176 ps, WNS >= 0 | +108.3 ps routed, extracted | full-3 |
| hold at FF, 8 ps uncertainty | >= 0 | +3.9 ps | full-3 |
| ring clock | 5 ns | met (sign-off slack 36 of 36) | full-3 |
| clock insertion delay and skew (clk, all sinks) | 350 ps and 80 ps | 299.6 ps and 49.2 ps at SS, 184.2 and 32.0 at FF | full-3 |
| no-write throughput | >= 1000 per 1000 cycles | 1000 | full-3, bench test=workload |
| write throughput (lowest phase) | >= 500 per 1000 cycles | 500 | full-3, bench test=workload |
| latency, handshake to `mc_req_valid` | <= 9 cycles | 9 | full-3, bench test=latency |
| scan chains | 16, at most 800 flops | 16, longest 649 | full-3 |
| SLVT share | <= 35% of cells | 3.1% | full-3 |
| outline | rectangle, aspect <= 1.3, 52% start | 285.55 x 252.72 um die, 1.13, 51.9% | full-3 |
| pin edges | host north, memory south, DMA west, ring east | all 1,991 pins on their edge | full-3 |
| signal routing | M1 to M7 | met, 0 router violations | full-3 |
| DRC and LVS | no class beyond a stock block's | 0 outside the stock rules, LVS 7 of 7 | full-3 |
| static IR drop | <= 3% per rail | 0.62% (macro power as specified) | full-3 |
| size | about 50,000 cells | 49,405 placed, 32,126 synthesized, at the largest tracker depth | full-3 |
| ten SRAM macros | macro area >= 29,800 um2 | 30,208 um2 | full-3 |
| port behaviour | unchanged against the frozen RTL | 12 of 12 runs alike | full-3 |
| ECO | at most 300 cells, every target met | not built | |

Figures through the SRAMs rest on their typical-only timing views and are
estimates. Runs and their records are in [runs/](runs/runs.rst).

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is a
sign-off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD,
Verilator, KLayout (with its Python module) and Python 3. Synthesis, the router, the simulator and the
equivalence check are named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). The protocol models need the checker
`rumur` (Debian package).

## Building

Everything is built under `build/` (or `BUILD=DIR`) from the committed files.
A stage is redone when the content of its inputs changes.

| command | result |
|---|---|
| `make synth` | synthesized netlist, reports in `build/synth` |
| `make equiv` | equivalence of that netlist with the RTL |
| `make early` | the sign-off's constraint checks on the synthesized netlist |
| `make place` | floorplan, power grid, scan swap, placement with stitched chains |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make cts route final gds views` | clock tree, routing, fill and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every stage to GDS, the project's own checks and the full sign-off run |
| `make scan-shift`, `make four-state`, `make trace-compare`, `make credit-case` | the project's own simulations (`trace-compare` against the frozen RTL of 73ec268) |
| `make picture` | the layout picture (`runs/layout.png` is this picture, halved by `scripts/shrink_png.py`) |
| `make model` | the two Murphi models, outside CI |
| `make ci` | the test command that continuous integration runs |

The test command is `make ci`. It runs `signoff run signoff/snoop_filter_slice.toml
--only lock,design,bench,coverage,mutants`, the flow through placement, the equivalence
check, `signoff run --early` on the placed DEF and the floorplan check with its
bad input, and prints one line of passed and failed steps.
