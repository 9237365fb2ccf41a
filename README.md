# Corydon-SF snoop-filter slice

`snoop_filter_slice` is one back-invalidate snoop-filter slice of a CXL Type-3
shared-memory expander controller, one slice for each DDR5 channel. It keeps an
inclusive directory of the lines that up to four hosts may cache from its
channel, orders host requests, host writes and peer DMA writes to that channel,
and sends back-invalidate snoops so that DMA writes stay coherent. It is built
for the ASAP7 kit at 850 MHz, and as a 1 GHz grade in the same outline and pins,
as one flat hardened block with eight 2048x39 tag macros and two 64x256
write-buffer macros. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the integration notes, with the
hand-off views and the choice of revision and grade, are in
[doc/integration.rst](doc/integration.rst).

![routed layout of the base revision](runs/layout.png)

## Status

There are two revisions with the same ports, pins, outline and clock tree. The
base revision is for hosts that answer a back-invalidate snoop at once. The ECO
revision adds the tracker reserve that next-stepping hosts need, as one
functional ECO on the base's routed database. Each revision is built in two
grades: 850 MHz and 1 GHz. That makes four databases.

**850 MHz: signed off, release 1.0 (commit 0996eee).** In run full-6, `make
signoff` from a clean checkout of 874c5cf rebuilt both 850 MHz databases byte
for byte as in runs full-4 and full-5, and their sign-off gave `SIGNOFF PASS
snoop_filter_slice: 29 passed` and `SIGNOFF PASS snoop_filter_slice_eco: 30
passed`, with every figure within the record of
[runs/signoff.csv](runs/signoff.csv) and every own check passing
([runs/full-6.rst](runs/full-6.rst)). Each ECO starts from the base's final
database of its grade, built in the same run. No later commit changes what the
850 MHz layouts are built from.

**1 GHz grade: signed off, release 1.1 (commit 7d7de8a).** In the same run
both grade configurations gave SIGNOFF PASS, `snoop_filter_slice_1ghz` and
`snoop_filter_slice_1ghz_eco` with 30 passed each, and every own check passed.
Their databases equal those of run full-5 byte for byte. The re-arm run that
had stopped at its watchdog at 1.000 ns now passes, because the bench's ring
clock drifts against the core clock at both core periods
([runs/ring-clock.rst](runs/ring-clock.rst)), and the grade's coverage and
mutants are counted for the first time. `signoff run --release` then gave
SIGNOFF PASS on all four configurations at commit 7d7de8a, on the same build
([runs/full-6.rst](runs/full-6.rst)). Release 1.1 adds the grade, and its
850 MHz databases are those of release 1.0. The grade's closure is recorded in
[runs/1ghz-closure.rst](runs/1ghz-closure.rst).

![routed layout of the 1 GHz grade's base](runs/layout-1ghz.png)

The RTL is frozen at commit 73ec268, and both grades build it. The ECO
revisions change it only through [eco/rtl.patch](eco/rtl.patch), and their
testbench through [eco/tests.patch](eco/tests.patch); `make` applies both to a
copy. The one open-items list, [tb/pending](tb/pending), is empty. These
weaknesses are known and fail no check:

- At the ports, the bench cannot tell a `STICKY[4]` event kept in the cycle of
  its clearing write from a clear one cycle later. It shows the `ERR_INJECT`
  re-arm edge only through a sweep of ring writes against reads, which infers
  the crossing's latency in core cycles from the sweep itself. Each ring write
  is launched in a phase window worked out from the two clock periods, so the
  sweep runs at 1.176 and 1.000 ns alike (specification, section Testbench
  clocks), but it is not a check of the crossing at every phase.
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
- The grade's tightest path, `dma_wr_valid` to the write buffer's allocation
  flops in the north band, meets setup with a few picoseconds to spare. A region
  for that logic nearer the west edge was not tried ([runs/1ghz-closure.rst](runs/1ghz-closure.rst)).

The sign-off's figures are from the release runs of 1.1 at commit 7d7de8a, on
the build of run full-6 (commit 874c5cf), and those of the own checks from run
full-6. Setup is at SS, 0.63 V and 100 C, and hold at FF.

| target (specification) | limit | base, 850 MHz | ECO, 850 MHz | base, 1 GHz | ECO, 1 GHz | judged by |
|---|---|---|---|---|---|---|
| core clock, 5% OCV, 35 ps uncertainty | 1176 ps (1000 ps in the grade), WNS >= 0 | +117.7 ps | +111.5 ps | +6.6 ps | +7.5 ps | sign-off |
| hold at FF, 8 ps uncertainty, both modes | >= 0 | +7.5 ps | +7.5 ps | +9.9 ps | +9.3 ps | sign-off |
| ring clock | 5 ns | met | met | met | met | sign-off |
| clock insertion delay and skew (clk, all sinks), SS and FF | 350 ps and 80 ps | 299.6 and 49.1 ps, 183.6 and 32.1 ps | the same | 300.8 and 56.8 ps, 184.0 and 31.3 ps | the same | own check |
| no-write throughput | >= 1000 per 1000 cycles | 1000 | 1000 | 1000 | 1000 | sign-off, bench test=workload |
| write throughput (lowest phase) | >= 500 per 1000 cycles | 500 | 500 | 500 | 500 | sign-off, bench test=workload |
| latency, handshake to `mc_req_valid` | <= 9 cycles | 9 | 9 | 9 | 9 | sign-off, bench test=latency |
| scan chains | 16, at most 800 flops | 16, longest 656 | 16, longest 657 | 16, longest 669 | 16, longest 670 | own check (scan shift) |
| SLVT share | <= 35% of cells | 2.3% | 2.4% | 6.7% | 6.7% | own check |
| outline (die) | <= 72,200 um2 | 285.55 x 252.72 um, 72,165 um2 | the same | the same | the same | sign-off (goal, frozen), own check |
| pin edges | host north, memory south, DMA west, ring east | all 1,991 signal pins on their edge (1,993 DEF pins with VDD and VSS) | the same pins (frozen) | the same pins (frozen against the 850 MHz base) | the same pins (frozen) | own check, sign-off |
| signal routing | M1 to M7 | 0 router violations | 0 | 0 | 0 | sign-off |
| DRC and LVS | no class beyond a stock block's | 0 outside the stock rules, LVS 7 of 7 | the same | the same | the same | sign-off |
| static IR drop | <= 3% per rail | 0.70% | 0.70% | 0.77% | 0.77% | sign-off |
| size (synthesized, routed) | about 32,000 synthesized cells, ceiling 64,000 | 32,126, 41,925 | 32,231, 41,984 | 32,250, 44,112 | 32,824, 44,167 | sign-off |
| ten SRAM macros | macro area >= 29,800 um2 | 30,208 um2 | 30,208 um2 | 30,208 um2 | 30,208 um2 | sign-off |
| port behaviour | unchanged against the frozen RTL | 12 of 12 runs alike | 4 alike, 8 differ only after the first refusal by the reserve | the RTL of the 850 MHz base | the RTL of the 850 MHz ECO | own check ([runs/trace-compare.rst](runs/trace-compare.rst)) |
| ECO | at most 300 cells added or moved, every target met | n/a | 66 added, 0 moved, 0 resized, 7 removed, 169 nets rerouted | n/a | 62 added, 0 moved, 0 resized, 7 removed, 155 nets rerouted | sign-off |
| coverage (lines, branches) and mutants caught | 90%, 90%; 85% and 70% | 99.2%, 98.0%; 100%, 100% | 98.9%, 97.7%; 100%, 100% | 99.2%, 98.0%; 100%, 100% | 98.9%, 97.7%; 100%, 100% | sign-off |
| power on the workload | none | 52.0 mW (43.3 mW in the macros) | 52.0 mW | 61.1 mW (50.7 mW in the macros) | 61.1 mW | sign-off |

Figures through the SRAMs rest on their typical-only timing views and are
estimates. Runs and their records are in [runs/](runs/runs.rst).

### Size

The planned size is the synthesized count at the largest tracker depth, about
32,000 cells, with a locked ceiling of 64,000 (the requirements' 50,000 was an
estimate that no depth reaches). Synthesis reports 32,136 cells for the base
(9,833 registers, 116 clock gates) and 32,241 for the ECO revision at 850 MHz,
and 32,260 and 32,834 at 1 GHz, which the sign-off counts as 32,126, 32,231,
32,250 and 32,824. The routed bases have these cells, taps and fill left out
(`scripts/cell_census.tcl`, runs full-4 and 1ghz-5):

| kind | 850 MHz cells | area (um2) | 1 GHz cells | area (um2) |
|---|---|---|---|---|
| logic | 22,042 | 2,461 | 22,185 | 2,462 |
| scan flops | 9,833 | 3,585 | 9,833 | 3,585 |
| clock gates | 116 | 30 | 116 | 30 |
| clock-tree buffers | 844 | 206 | 864 | 210 |
| hold delay cells | 4,139 | 280 | 5,856 | 367 |
| port buffers | 1,067 | 78 | 1,057 | 77 |
| scan-enable tree buffers | 363 | 61 | 360 | 59 |
| buffers and inverters added by timing and slew repair | 3,521 | 274 | 3,841 | 266 |
| total | 41,925 | 6,976 | 44,112 | 7,057 |

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is a
sign-off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD,
Verilator, KLayout (with its Python module) and Python 3. Synthesis, the router, the simulator and the
equivalence check are named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). The protocol models need the checker
`rumur` (Debian package).

## Building

Everything is built under `build/` (or `BUILD=DIR`) from the committed files.
A stage is redone when the content of its inputs changes. The 1 GHz grade is
built in `build/1ghz` by the same targets with `grade-` in front (`make
grade-place`, `make grade-eco`, and so on), and needs the 850 MHz floorplan,
whose pins it keeps.

| command | result |
|---|---|
| `make synth` | synthesized netlist, reports in `build/synth` |
| `make equiv` | equivalence of that netlist with the RTL |
| `make early` | the sign-off's constraint checks on the synthesized netlist |
| `make place` | fixed floorplan, power grid, scan swap, placement with stitched chains |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make cts route final gds views` | clock tree with the chains stitched again by leaf, routing, fill and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make eco` | the ECO revision on the base's final database, to GDS and its views in `build/eco` |
| `make signoff` | all four databases to GDS and their views, the project's own checks on each and the four full sign-off runs, the two grades side by side; `RECORD="NAME ..."` records those configurations' figures |
| `make scan-shift`, `make four-state`, `make trace-compare`, `make credit-case` | the project's own simulations (`trace-compare` against the frozen RTL of 73ec268) |
| `make eco-project-checks` | the own checks on the ECO revision, with `eco-trace-compare` |
| `make picture` | the layout picture (`runs/layout.png` is this picture, halved by `scripts/shrink_png.py`; `runs/layout-1ghz.png` is that of `make grade-picture`) |
| `make model` | the two Murphi models, outside CI |
| `make ci` | the test command that continuous integration runs |

The test command is `make ci`. It runs `signoff run signoff/snoop_filter_slice.toml
--only lock,design,bench,coverage,mutants`, the ECO revision's design, bench and
coverage checks, the flow through placement, the equivalence check, `signoff run
--early` on the placed DEF, the floorplan check with its bad input, and the 1 GHz
grade through placement with `signoff run --early` on it and every bench run at
the grade's 1.000 ns, and prints one line of passed and failed steps.
