# Corydon-SF snoop-filter slice

`snoop_filter_slice` is one back-invalidate snoop-filter slice of a CXL Type-3
shared-memory expander controller, one slice for each DDR5 channel. It keeps an
inclusive directory of the lines that up to four hosts may cache from its
channel, orders host requests, host writes and peer DMA writes to that channel,
and sends back-invalidate snoops so that DMA writes stay coherent. It is built
for the ASAP7 kit at 850 MHz as one flat hardened block with eight 2048x39 tag
macros and two 64x256 write-buffer macros. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the integration notes, with the
hand-off views and the choice of revision, are in
[doc/integration.rst](doc/integration.rst).

![routed layout of the base revision](runs/layout.png)

## Status

There are two revisions with the same ports, pins, outline and clock tree. The
base revision is for hosts that answer a back-invalidate snoop at once. The ECO
revision adds the tracker reserve that next-stepping hosts need, as one
functional ECO of 66 cells on the base's routed database
([runs/eco-1.rst](runs/eco-1.rst)).

Both revisions are **signed off**. In run full-4, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of a50f477 gave `SIGNOFF PASS
snoop_filter_slice: 27 passed`, and the ECO revision's sign-off, run again on
the same build at 092af0d (which makes the target build the ECO's design
description, [runs/full-4.rst](runs/full-4.rst)), gave `SIGNOFF PASS
snoop_filter_slice_eco: 29 passed`. Every own check of both passed. The
figures are recorded in [runs/signoff.csv](runs/signoff.csv) (commit 0996eee).

**Release 1.0 is commit 0996eee.** At that commit, `signoff run --release` on
the build of run full-4 gave `SIGNOFF PASS snoop_filter_slice: 29 passed` and
`SIGNOFF PASS snoop_filter_slice_eco: 30 passed`, each with its figures compared with the
record ([runs/full-4.rst](runs/full-4.rst)).

The RTL is frozen at commit 73ec268. The ECO revision changes it only through
[eco/rtl.patch](eco/rtl.patch), and its testbench through
[eco/tests.patch](eco/tests.patch); `make` applies both to a copy. The routed
database that the ECO starts from is the base's final database built from
commit a50f477 (run full-4). No later commit changes an input of any stage, so
`make signoff` at any later commit builds the same two layouts.
Nothing is listed as open in [signoff/pending](signoff/pending). These
weaknesses are known and fail no check:

- At the ports, the bench cannot tell a `STICKY[4]` event kept in the cycle of
  its clearing write from a clear one cycle later. It shows the `ERR_INJECT`
  re-arm edge only through a ring latency fitted over a sweep, worked out for
  the specified clock periods.
- In the ECO revision, the fill and occupancy tests hold all but the four
  reserve entries with waiting requests, so entries 44 to 47 are not held
  that way.
- A clean evict behind a refused read, and the host rule for a clean evict in
  flight, are not tested (design review, E4 and E5). No bound in cycles is
  given for a DMA write's wait once the reserve is left (E13).
- The sign-off's DRC deck ran on 151 of the die's 754 windows, by its own draw.
- The reserve gate and the list of changed registers in `flow/eco.tcl` are
  written for this change. The equivalence checks of the ECO sign-off prove
  the result.

| target (specification) | limit | base (run full-4, a50f477) | ECO (run full-4, 092af0d) | judged by |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1176 ps, WNS >= 0 | +117.7 ps | +111.5 ps | sign-off |
| hold at FF, 8 ps uncertainty, both modes | >= 0 | +7.5 ps | +7.5 ps | sign-off |
| ring clock | 5 ns | met | met | sign-off |
| clock insertion delay and skew (clk, all sinks) | 350 ps and 80 ps | 299.6 and 49.1 ps at SS, 183.6 and 32.1 ps at FF | the same | own check |
| no-write throughput | >= 1000 per 1000 cycles | 1000 | 1000 | sign-off, bench test=workload |
| write throughput (lowest phase) | >= 500 per 1000 cycles | 500 | 500 | sign-off, bench test=workload |
| latency, handshake to `mc_req_valid` | <= 9 cycles | 9 | 9 | sign-off, bench test=latency |
| scan chains | 16, at most 800 flops | 16, longest 656 | 16, longest 657 | own check (scan shift) |
| SLVT share | <= 35% of cells | 2.3% | 2.4% | own check |
| outline (die) | <= 72,200 um2 | 285.55 x 252.72 um, 72,165 um2 | the same | sign-off (goal), own check |
| pin edges | host north, memory south, DMA west, ring east | all 1,991 pins on their edge | the same pins (frozen) | own check, sign-off (frozen) |
| signal routing | M1 to M7 | 0 router violations | 0 router violations | sign-off |
| DRC and LVS | no class beyond a stock block's | 0 outside the stock rules, LVS 7 of 7 | 0 outside the stock rules, LVS 7 of 7 | sign-off |
| static IR drop | <= 3% per rail | 0.70% | 0.70% | sign-off |
| size | about 32,000 synthesized cells, ceiling 64,000 | 32,126 synthesized, 41,925 routed | 32,231 synthesized, 41,984 routed | sign-off |
| ten SRAM macros | macro area >= 29,800 um2 | 30,208 um2 | 30,208 um2 | sign-off |
| port behaviour | unchanged against the frozen RTL | 12 of 12 runs alike | 4 alike, 8 differ only after the first refusal by the reserve | own check ([runs/trace-compare.rst](runs/trace-compare.rst)) |
| ECO | at most 300 cells added or moved, every target met | n/a | 66 added, 0 moved, 0 resized, 7 removed, 169 nets rerouted | sign-off |
| coverage (lines, branches) and mutants caught | 90%, 90%; 85% and 70% | 99.2%, 98.0%; 100%, 100% | 98.9%, 97.7%; 100%, 100% | sign-off |
| power on the workload | none | 52.0 mW (43.3 mW in the macros) | 52.0 mW | sign-off |

Figures through the SRAMs rest on their typical-only timing views and are
estimates. Runs and their records are in [runs/](runs/runs.rst).

### Size

The planned size is the synthesized count at the largest tracker depth, about
32,000 cells, with a locked ceiling of 64,000 (the requirements' 50,000 was an
estimate that no depth reaches). Synthesis reports 32,136 cells for the base
(9,833 registers, 116 clock gates) and 32,241 for the ECO revision, which the
sign-off counts as 32,126 and 32,231. The routed
base has 41,925 cells, taps and fill left out (`scripts/cell_census.tcl`,
run full-4):

| kind | cells | area (um2) |
|---|---|---|
| logic | 22,042 | 2,461 |
| scan flops | 9,833 | 3,585 |
| clock gates | 116 | 30 |
| clock-tree buffers | 844 | 206 |
| hold delay cells | 4,139 | 280 |
| port buffers | 1,067 | 78 |
| scan-enable tree buffers | 363 | 61 |
| buffers and inverters added by timing and slew repair | 3,521 | 274 |
| total | 41,925 | 6,976 |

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
| `make place` | fixed floorplan, power grid, scan swap, placement with stitched chains |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make cts route final gds views` | clock tree with the chains stitched again by leaf, routing, fill and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make eco` | the ECO revision on the base's final database, to GDS and its views in `build/eco` |
| `make signoff` | both revisions to GDS, the project's own checks on each and the two full sign-off runs |
| `make scan-shift`, `make four-state`, `make trace-compare`, `make credit-case` | the project's own simulations (`trace-compare` against the frozen RTL of 73ec268) |
| `make eco-project-checks` | the own checks on the ECO revision, with `eco-trace-compare` |
| `make picture` | the layout picture (`runs/layout.png` is this picture, halved by `scripts/shrink_png.py`) |
| `make model` | the two Murphi models, outside CI |
| `make ci` | the test command that continuous integration runs |

The test command is `make ci`. It runs `signoff run signoff/snoop_filter_slice.toml
--only lock,design,bench,coverage,mutants`, the ECO revision's design, bench and
coverage checks, the flow through placement, the equivalence check, `signoff run
--early` on the placed DEF and the floorplan check with its bad input, and prints
one line of passed and failed steps.
