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

There are three revisions with the same ports, pins, outline and clock tree. The
base revision is for hosts that answer a back-invalidate snoop at once. The ECO
revision adds the tracker reserve that next-stepping hosts need, as one
functional ECO on the base's routed database. The fixed revision, from release
1.3, is the ECO revision with a ring register, `RESERVE_CONTROL` at 0x09, whose
bit `disable` turns the reserve off, so that one part serves either kind of host
(integration notes, section Revisions). Each revision is built in two grades:
850 MHz and 1 GHz. That makes six databases. Each base carries spare cells; each
ECO revision is bound to those spares and routed in metal and via layers alone,
and each fixed revision is bound to the spares that its ECO revision left and
routed in metal alone again. All three revisions of a grade therefore share the
base layers, and the fixed revision keeps the ECO revision's wiring on every net
whose pins the fix does not change.

**Release 1.3: all six signed off, not yet named.** Run full-8, `make signoff` from a clean
checkout of 7d49993, built all six databases in 21 minutes. The rebuilt
release 1.2 databases matched their digests, and every own check passed on all
six. The base and ECO revision at 850 MHz and the 1 GHz base gave SIGNOFF PASS
in that run with the figures of release 1.2. Its six sign-off runs at once
outgrew the machine's memory, so the 850 MHz fix, the 1 GHz ECO and the 1 GHz
fix were run again on the same build. All three then gave SIGNOFF PASS
(29 passed each), so all six configurations are signed off, in
runs of one build from a clean checkout ([runs/full-8.rst](runs/full-8.rst)). `signoff run --release` has not been run
on the six configurations, so release 1.3 is not named. The fixes cost the
ECO revisions 1.9 and 0.1 ps of setup at the final stage, and the reserve term
9.5 and 2.1 ps ([runs/eco-fix-1.rst](runs/eco-fix-1.rst)).

Since commit b8d4c87 the six sign-off configurations also run the directory ECC
bench in their coverage and mutants checks, and the base configuration holds one
fault of its own, an OR in place of one XOR of the directory decode. On all six,
the design, bench, coverage, mutants and faults checks passed at b8d4c87 (run
[directory-ecc-1](runs/directory-ecc-1.rst)). `make signoff` from a clean
checkout of b8d4c87 then gave SIGNOFF PASS on all six configurations, with the
figures of run full-8 and every own check passing, so all six are signed off at
b8d4c87. `signoff run --release` has not been run.

**Release 1.2 (commit 6e31180): all four signed off.** In run full-7, `make
signoff` from a clean checkout of 6eab919 built all four databases with the
spares and gave SIGNOFF PASS on each configuration, with every own check
passing ([runs/full-7.rst](runs/full-7.rst)). `signoff run --release` then gave
SIGNOFF PASS on all four at commit 6e31180, on the same build. Each ECO revision
keeps the base's placement, base layers and whole clock tree (the sign-off's
frozen check), with 0 cells added or moved and only the nets whose pins
changed routed again ([runs/eco-2.rst](runs/eco-2.rst)). The spares, their cost
and the bases against release 1.1 are in [runs/spares-1.rst](runs/spares-1.rst).
The digests of release 1.2's databases are committed in
[eco/release-1.2.digests](eco/release-1.2.digests), written by
`scripts/layout_digest.py` from the final DEF files of run full-7: the base
layers of each grade and the wiring of each ECO revision. A fresh clone of
de62222, whose flow is that of 6e31180, rebuilt all four databases on this
machine, and each matched ([runs/eco-fix-1.rst](runs/eco-fix-1.rst)).

**Releases 1.0 (commit 0996eee) and 1.1 (commit 7d7de8a)** stay named as they
were: the 850 MHz databases, and then the 1 GHz grade beside them, with
placement ECOs that add cells. Their databases have no spares, and are built
from their own commits on main (`git checkout 7d7de8a`, then `make signoff`),
since the flow of later commits adds spares. Beside run full-7, a fresh clone
of 7d7de8a rebuilt all four release 1.1 databases to the final stage with the
cells and area of run full-6 ([runs/full-7.rst](runs/full-7.rst)). The
revisions of a grade share base layers from release 1.2 on; the 850 MHz and
1 GHz grades have placements of their own and share none.

![routed layout of the 1 GHz grade's base](runs/layout-1ghz.png)

The spare cells are highlighted in both pictures.

The RTL is frozen at commit 73ec268, and both grades build it. The ECO
revisions change it only through [eco/rtl.patch](eco/rtl.patch), and their
testbench through [eco/tests.patch](eco/tests.patch). The fixed revisions add
[eco/reserve_disable/rtl.patch](eco/reserve_disable/rtl.patch) and
[eco/reserve_disable/tests.patch](eco/reserve_disable/tests.patch), applied
after them; `make` applies the patches to a copy. The one open-items list,
[tb/pending](tb/pending), is empty. These weaknesses are known and fail no
check:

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
- A clean evict behind a refused read is tested in the fixed revision's bench
  alone (`test=fix_evict`, design review E4). The host rule for a clean evict
  in flight is not tested (E5). No bound in cycles is given for a DMA write's
  wait once the reserve is left (E13).
- The fixed revision's bench infers the clock edge at which `RESERVE_CONTROL`
  changes from a sweep of refusal counts, which relies on the two clocks'
  drift. It does not test a ring reset that cuts a write of 0x09 in flight,
  an access in the three ring cycles after the core readies rise, or the
  forbidden use of the bit with next-stepping hosts. The rule for the bit in
  the integration notes is one for software, which no test of the slice
  covers (design review, G1).
- The trace comparison shows the fixed revision with the bit at 1 alike to the
  frozen RTL with the register forced to 1 from time zero, not written over
  the ring; the bench's own tests write it.
- The main bench builds its line addresses from small tag numbers, and an OR in
  place of one XOR of the directory decode (`tests/cases/syndrome_or.patch`)
  passes all of its runs. The directory ECC bench (`tb/directory_ecc_tb.sv`,
  specification, section Directory ECC bench) fails on it. The sign-off runs
  that bench in its coverage and mutants checks alone, as an extra bench, not in
  its bench or gate-level checks, and at a release only the main bench's
  coverage and mutant figures bind. `ERR_INJECT` flips check bits alone, so no
  bench shows a data bit corrected.
- The sign-off's DRC deck ran on a sample of the die's windows, by its own draw.
- The clock-gating check holds the register groups that the frozen RTL gates, not
  registers added later. It passes a gate whose enable logic is always 1 without
  a tie cell, and it does not read a gate's test enable. A gate that stays shut
  in shift is left to the scan shift check: with the DMA input gate's test
  enable tied low in a copy of the 850 MHz final netlist, that check failed on
  8 of 16 chains ([runs/clock-gating-1.rst](runs/clock-gating-1.rst)).
- Each ECO stage names the registers and cut points of its own change
  (`flow/eco.tcl`, `flow/eco_fix.tcl`), and the fix's stage finds its terms in
  the ECO revision's netlist by their function. The equivalence checks of each
  sign-off prove the result.
- The ECO stages repair no timing. The fix's stage binds a spare delay cell on
  a new path below its hold target only where a new gate drives the endpoint;
  it was shown on a raised target (`make eco-fix-hold-case`), and no new path
  needed one. Of about 30 far loads of the ECO in each grade, 19 and 18 found
  no spare buffer within 20 um of their driver and are connected directly, one
  of them 97.5 um from a port buffer at 850 MHz ([runs/eco-2.rst](runs/eco-2.rst));
  of 12 and 15 far loads of the fix, 9 and 14
  ([runs/eco-fix-1.rst](runs/eco-fix-1.rst)).
- At 1 GHz the event register of the ECO is a spare flop of the reserve
  cluster 93.4 um from `ev_accept`, which the placer put near the ring
  registers. It is a sink of its own leaf, so no clock arrival moves.
- After the fix the reserve cluster has no NOR3 left in either grade, and the
  850 MHz ring cluster no NAND3 and no INVx2.
- The wiring check of the metal-only changes compares the DEF text of each held
  net, so a held net written in another but equal form would count as
  changed. It reads via names, not their LEF geometry. The release digests are
  taken from the same DEF text, put in a canonical order.
- The grade's tightest path, `dma_wr_valid` to the write buffer's allocation
  flops in the north band, is the worst setup path at 1 GHz.
- In the 850 MHz base the clock skew at SS is 72.1 ps against the 80 ps
  target (own check, run full-7): the way-0 tag macro's clock pin arrives
  first. It was 49.1 ps in release 1.1.

The sign-off's figures of the first four columns are from the release runs of
1.2 at commit 6e31180, on the build of run full-7 (commit 6eab919), which run
full-8 gave again for the 850 MHz base and ECO revision and the 1 GHz base.
Those of the fixes are from their sign-off runs of full-8. The own checks' figures are from runs full-7
and full-8, and those of clock gating from run clock-gating-1
([runs/clock-gating-1.rst](runs/clock-gating-1.rst)). Setup is at SS, 0.63 V and 100 C, and hold at FF.

| target (specification) | limit | base, 850 MHz | ECO, 850 MHz | base, 1 GHz | ECO, 1 GHz | fix, 850 MHz | fix, 1 GHz | judged by |
|---|---|---|---|---|---|---|---|---|
| core clock, 5% OCV, 35 ps uncertainty | 1176 ps (1000 ps in the grade), WNS >= 0 | +143.3 ps | +128.1 ps | +27.8 ps | +26.9 ps | +126.8 ps | +27.8 ps | sign-off |
| hold at FF, 8 ps uncertainty, both modes | >= 0 | +9.2 ps | +9.4 ps | +6.7 ps | +6.0 ps | +9.4 ps | +5.8 ps | sign-off |
| ring clock | 5 ns | met | met | met | met | met | met | sign-off |
| clock insertion delay and skew (clk, all sinks), SS and FF | 350 ps and 80 ps | 289.8 and 72.1 ps, 180.4 and 44.8 ps | 289.9 and 72.1 ps, 180.4 and 44.8 ps | 288.3 and 52.7 ps, 179.3 and 38.0 ps | 288.3 and 52.7 ps, 179.4 and 38.0 ps | 289.9 and 72.1 ps, 180.4 and 44.8 ps | 288.3 and 52.7 ps, 179.4 and 38.0 ps | own check |
| no-write throughput | >= 1000 per 1000 cycles | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | sign-off, bench test=workload |
| write throughput (lowest phase) | >= 500 per 1000 cycles | 500 | 500 | 500 | 500 | 500 | 500 | sign-off, bench test=workload |
| latency, handshake to `mc_req_valid` | <= 9 cycles | 9 | 9 | 9 | 9 | 9 | 9 | sign-off, bench test=latency |
| scan chains | 16, at most 800 flops | 16, longest 666 (45 spare flops among 9,878) | 16, longest 666 | 16, longest 667 (46 spare flops among 9,879) | 16, longest 667 | 16, longest 666 | 16, longest 667 | own check (scan shift) |
| clock gating | ICG cells throughout: every flop of the register groups that the frozen RTL's netlist gates, and at least as many gates | 7,829 of 7,829 flops in 100 groups through 116 gates | the same | the same | the same | the same | the same | own check (clock gating) |
| SLVT share | <= 35% of cells | 2.6% | 2.6% | 6.5% | 6.5% | 2.6% | 6.5% | own check |
| outline (die) | <= 72,200 um2 | 285.55 x 252.72 um, 72,165 um2 | the same | the same | the same | the same | the same | sign-off (goal, frozen), own check |
| pin edges | host north, memory south, DMA west, ring east | all 1,991 signal pins on their edge (1,993 DEF pins with VDD and VSS) | the same pins (frozen) | the same pins (frozen against the 850 MHz base) | the same pins (frozen) | the same pins (frozen) | the same pins (frozen) | own check, sign-off |
| signal routing | M1 to M7 | 0 router violations | 0 | 0 | 0 | 0 | 0 | sign-off |
| DRC and LVS | no class beyond a stock block's | 0 outside the stock rules, LVS 7 of 7 | the same | the same | the same | the same | the same | sign-off |
| static IR drop | <= 3% per rail | 0.81% | 0.81% | 0.87% | 0.87% | 0.81% | 0.87% | sign-off |
| size (synthesized, routed) | about 32,000 synthesized cells, ceiling 64,000 | 32,126, 43,463 | 32,231, 43,463 | 32,250, 43,466 | 32,824, 43,466 | 32,211, 43,463 | 32,159, 43,466 | sign-off |
| ten SRAM macros | macro area >= 29,800 um2 | 30,208 um2 | 30,208 um2 | 30,208 um2 | 30,208 um2 | 30,208 um2 | 30,208 um2 | sign-off |
| port behaviour | unchanged against the frozen RTL | 12 of 12 runs alike | 4 alike, 8 differ only after the first refusal by the reserve | the RTL of the 850 MHz base | the RTL of the 850 MHz ECO | with `disable` at 0, 12 of 12 runs alike against the ECO revision; at 1, 12 of 12 alike against the frozen RTL, apart from the responses to 0x09 | the RTL of the 850 MHz fix | own check ([runs/trace-compare.rst](runs/trace-compare.rst)) |
| ECO | at most 300 cells added or moved, every target met; base layers, placement and clock tree kept (release 1.2) | n/a | 0 added or moved, 0 resized, 0 removed; 106 spares bound, 163 nets rerouted, frozen 7 of 7 | n/a | 0 added or moved, 0 resized, 0 removed; 106 spares bound, 160 nets rerouted, frozen 7 of 7 | 0 added or moved, 0 resized, 0 removed; 23 spares bound, 50 nets rerouted, frozen 7 of 7 against the ECO revision | 0 added or moved, 0 resized, 0 removed; 22 spares bound, 46 nets rerouted, frozen 7 of 7 against the ECO revision | sign-off (frozen, eco figures), own check (wiring) |
| coverage (lines, branches) and mutants caught | 90%, 90%; 85% and 70% | 99.2%, 98.0%; 100%, 100% | 98.9%, 97.7%; 100%, 100% | 99.2%, 98.0%; 100%, 100% | 98.9%, 97.7%; 100%, 100% | 98.9%, 97.7%; 100%, 100% | the RTL of the 850 MHz fix | sign-off |
| power on the workload | none | 52.2 mW (43.3 mW in the macros) | 52.2 mW (43.3 mW in the macros) | 61.0 mW (50.7 mW in the macros) | 61.0 mW (50.7 mW in the macros) | 52.2 mW (43.3 mW in the macros) | 61.0 mW (50.7 mW in the macros) | sign-off |

Figures through the SRAMs rest on their typical-only timing views and are
estimates. Runs and their records are in [runs/](runs/runs.rst).

### Size

The planned size is the synthesized count at the largest tracker depth, about
32,000 cells, with a locked ceiling of 64,000 (the requirements' 50,000 was an
estimate that no depth reaches). Synthesis reports 32,136 cells for the base
(9,833 registers, 116 clock gates), 32,241 for the ECO revision and 32,221 for
the fixed revision at 850 MHz, and 32,260, 32,834 and 32,169 at 1 GHz. The
spares are added in the layout, not in synthesis, and the layouts of the ECO
and fixed revisions are bound to spares, so these netlists serve the sign-off's
equivalence checks alone. The routed bases have these cells, taps and fill left out
(`scripts/cell_census.tcl` on the final databases of run full-7):

| kind | 850 MHz cells | area (um2) | 1 GHz cells | area (um2) |
|---|---|---|---|---|
| logic | 22,057 | 2,465 | 22,153 | 2,460 |
| scan flops | 9,833 | 3,585 | 9,833 | 3,585 |
| clock gates | 116 | 30 | 116 | 30 |
| clock-tree buffers | 851 | 208 | 840 | 205 |
| hold delay cells | 4,974 | 343 | 4,451 | 313 |
| port buffers | 1,065 | 78 | 1,070 | 78 |
| scan-enable tree buffers | 369 | 58 | 359 | 59 |
| buffers and inverters added by timing and slew repair | 3,363 | 274 | 3,793 | 269 |
| spare cells (45 and 46 of them scan flops) | 835 | 84 | 851 | 86 |
| total | 43,463 | 7,124 | 43,466 | 7,085 |

The spares cost 1.9% and 2.0% of the routed cells and 1.2% of the
standard-cell area in the two grades, and leak 5.5 and 5.6 uW at the slow
corner (the census of the final databases of run full-7). In the 850 MHz base
that is 0.9% of the standard cells' leakage there
([runs/spares-1.rst](runs/spares-1.rst)).
The ECO revisions have the same cells in the same places, and take 106 of the
spares in each grade. The fixed revisions have them too, and take 23 and 22
more.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is a
sign-off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD,
Verilator, KLayout (with its Python module) and Python 3. Synthesis, the router, the simulator and the
equivalence check are named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). The protocol models need the checker
`rumur` (Debian package).

## Building

Everything is built under `build/` (or `BUILD=DIR`) from the committed files.
A stage is redone when the content of its inputs changes. The layout stages'
stamps hold the thread count, since their results depend on it, so every layout
target and own check of one build is made at the same `THREADS` (8 in the
recorded runs), or the layouts are made again at the new count. The 1 GHz grade is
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
| `make check-clock-gating`, `make check-clock-gating-case` | every flop of the register groups that the frozen RTL's netlist gates clocked through an ICG cell in the final netlist, and no fewer gates; the same check failing on a copy with one gate bypassed and another's enable tied high |
| `make clock-gating-list` | `scripts/clock_gating.list`, the gated register groups written from the synthesized netlist of the frozen RTL |
| `make cts route final gds views` | clock tree with the chains stitched again by leaf, routing, fill and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make spare-case` | the spare stage stopped on its bad input, a cluster register that matches nothing |
| `make eco` | the ECO revision bound to the spares of the base's final database and routed in metal only, to GDS and its views in `build/eco` |
| `make eco-check-wiring`, `make eco-check-wiring-case` | every net but the changed ones and every cell of the ECO layout against the base, and the same check failing on a copy with one held wire moved |
| `make eco-fix` | the fixed revision, the reserve disable bound to spares of the ECO revision's final database and routed in metal only, to GDS and its views in `build/eco_fix`; `make eco-fix-TARGET` makes any ECO target for the fix |
| `make digest-check`, `make digest-case` | the base and ECO revision against the digests of release 1.2 in `eco/release-1.2.digests`, and the fix's stage stopping on a start with one cell moved |
| `make eco-fix-hold-case` | the fix's hold step binding spare delay cells under a raised hold target |
| `make signoff` | all six databases to GDS and their views, the project's own checks on each and the six full sign-off runs, the three of a grade side by side and the two grades side by side; `RECORD="NAME ..."` records those configurations' figures |
| `make scan-shift`, `make four-state`, `make trace-compare`, `make credit-case` | the project's own simulations (`trace-compare` against the frozen RTL of 73ec268) |
| `make directory-ecc`, `make directory-ecc-case` | the directory ECC bench on the RTL, and the same bench failing on a copy with an OR in place of one XOR of the directory decode |
| `make directory-ecc-xor-faults` | the directory ECC bench on every fault that puts an OR in place of one XOR of the SEC-DED encoder or decoder, outside CI |
| `make eco-project-checks`, `make eco-fix-project-checks` | the own checks on the ECO revision, with `eco-trace-compare`, and on the fixed revision, with `fix-trace-compare` |
| `make picture` | the layout picture (`runs/layout.png` is this picture, halved by `scripts/shrink_png.py`; `runs/layout-1ghz.png` is that of `make grade-picture`) |
| `make model` | the two Murphi models, outside CI |
| `make ci` | the test command that continuous integration runs |

The test command is `make ci`. It runs `signoff run signoff/snoop_filter_slice.toml
--only lock,design,bench,coverage,mutants`, the ECO revision's design, bench and
coverage checks, the fixed revision's design, bench, coverage and mutants checks,
the flow through placement, the equivalence check, `signoff run --early` on the
placed DEF, the floorplan check with its bad input, the clock-gating check on the
placed netlist with its bad input, the directory ECC bench with its bad input,
and the 1 GHz grade through
placement with `signoff run --early` on it and every bench run of the base and
of the fixed revision at the grade's 1.000 ns, and prints one line of passed and
failed steps. The coverage and mutants checks run the directory ECC bench too,
as the sign-off's extra bench. The steps run in seven lanes, at most six side by
side, within about 15 threads.
From a fresh clone of b8d4c87 with an empty home folder, on a machine that ran
nothing else, `.ci/run` passed 14 of 14 in 18 min 42 s, the fixed revision's
lane being the longest ([runs/directory-ecc-1.rst](runs/directory-ecc-1.rst)).
