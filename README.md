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

The design is **not signed off**. The trial netlist is placed at the
specification's clock (run place-48, commit 2fa1418), and routed layouts with
GDS exist (runs route-1 and route-2). The first full sign-off run (route-2) gave
SIGNOFF FAIL on crossings, electrical and the run record, with 26 checks passed
and DRC clean outside the stock rules; crossings and electrical have been mended
since (checked with `--only`), and no full run has been recorded yet. The RTL is
not frozen. Open items are listed in [signoff/pending](signoff/pending).

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1176 ps, WNS >= 0 | +92.5 ps routed, extracted | route-1 |
| hold at FF, 8 ps uncertainty | >= 0 | +4.2 ps | route-1 |
| ring clock | 5 ns | met (sign-off slack 36 of 36) | route-1 |
| clock insertion delay and skew (clk, all sinks) | 350 ps and 80 ps | 300.3 ps and 74.5 ps at SS, 194.5 and 60.1 at FF | route-1 |
| no-write throughput | >= 1000 per 1000 cycles | 1000 | bench, test=workload |
| write throughput (lowest phase) | >= 500 per 1000 cycles | 500 | bench, test=workload |
| latency, handshake to `mc_req_valid` | <= 9 cycles | 9 | bench, test=latency |
| scan chains | 16, at most 800 flops | 16, longest 636 | place-48 |
| SLVT share | <= 35% of cells | 1.5% | route-1 |
| outline | rectangle, aspect <= 1.3, 52% start | 281 x 248 um, 1.13, 52.0% | place-48 |
| pin edges | host north, memory south, DMA west, ring east | all 1,989 pins on their edge | place-48 |
| signal routing | M1 to M7 | met, 0 router violations | route-1 |
| static IR drop | <= 3% per rail | 0.59% (macro power as specified) | route-1 |
| size | about 50,000 cells | 35,535 placed at the largest tracker depth | place-48, synth-depth |
| ten SRAM macros | macro area >= 29,800 um2 | 30,208 um2 | place-48 |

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
