Sign-off of the six databases with the fixed ECO revisions
==========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=3 RECORD="..."``, with all six configurations named in RECORD, ran on a fresh
clone of commit 7d49993 from an empty build folder, with the locked files beside it. It built the 850 MHz base, then
the two grades side by side, each base with its ECO revision and its fixed revision, to GDS and hand-off views. The
six databases were built in 21 minutes, from 17:47 to 18:08 UTC. The longest chain is that of the 1 GHz grade: the
850 MHz floorplan, the grade's base, its ECO revision and its fix, each to its final database, and then the fix's
sign-off run. The commit's ``make signoff`` started the six sign-off runs at once, beside the own checks, and that
was more than the machine's 48 GB could hold (below).

Digests and own checks
----------------------

The rebuilt release 1.2 databases matched their digests in both grades, and each fix's stage found its start equal to
them before it bound anything:

.. code-block:: text

   digest: 850mhz base_layers matches release 1.2 (190500 cells)
   digest: 850mhz wiring matches release 1.2 (45212 nets)
   digest: 1ghz base_layers matches release 1.2 (188509 cells)
   digest: 1ghz wiring matches release 1.2 (45190 nets)

Every own check passed on all six databases: the floorplan check and its bad input, the spare stage's bad input,
the clock tree and the SLVT share with their bad inputs, the scan shift through the 16 chains of each database and
its bad input, the four-state runs, the trace comparisons and the credit check with their bad inputs, the wiring
checks of both changes against their starts and their bad inputs, ``digest-check`` in both grades and
``digest-case``, which stopped the fix's stage on a start with one cell moved. The fixes' stages gave the figures of
run eco-fix-1 to the last digit (``eco-fix-1.rst``): 50 and 46 nets whose pins changed, 0 differences in the wiring
check, setup at SS +120.0 and +25.8 ps and hold at FF +9.6 and +7.7 ps at the final stage.

Memory
------

Six sign-off runs at three jobs each, beside the own checks, held up to 41 GB. At 18:17 the available memory fell to
512 MB. A watch on the machine's memory, started by hand beside the run, stopped the 1 GHz fix's run to save the
others. A second start of that run beside the five others was stopped in the same way at 18:31, and a third at 18:51,
but by then the kernel had already killed two router tiles of the routing check, in the 850 MHz fix's run and in the
1 GHz ECO's run:

.. code-block:: text

   ERROR routing      4 of 5 items passed, 3476 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 104 STEP 2428 ;; see .../routing/tile17-2.log

Those two runs were stopped, and the three runs were made again on the same build with ``signoff run ... --record``,
as ``make signoff`` gives them: the 850 MHz fix and the 1 GHz ECO side by side beside the three runs still going, and
the 1 GHz fix once one of those had ended. ``make signoff`` itself therefore exited with an error, on the three
configurations that memory cut short. Commit 50a5ec0 runs a grade's sign-offs in two waves, the base and the ECO side
by side and then the fix, so that at most four run at once.

Results
-------

The base and ECO revision at 850 MHz and the 1 GHz base gave SIGNOFF PASS in ``make signoff``, with every figure of
release 1.2 to the last digit recorded (their rows of ``runs/signoff.csv`` did not change):

.. code-block:: text

   SIGNOFF PASS snoop_filter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_filter_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_filter_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   project-checks: pass
   eco-project-checks: pass
   eco-fix-project-checks: pass
   digest-check: pass
   digest-case: pass
   850 MHz revisions: exit 2, 1 GHz revisions: exit 2

``make signoff`` took 143 minutes, from 17:47 to 20:10 UTC, and exited 2 on the three runs cut short. Of the three runs
made again, two gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS snoop_filter_slice_eco_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_filter_slice_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 1 GHz fix's run made again gave SIGNOFF PASS too, at 21:46 UTC:

.. code-block:: text

   SIGNOFF PASS snoop_filter_slice_1ghz_eco_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

So all six configurations gave SIGNOFF PASS on the build of run full-8, three in ``make signoff`` and three in runs
made again on the same build, and every own check passed. The 1 GHz ECO gave the figures of release 1.2, and the
fixes' figures are recorded in ``runs/signoff.csv``:

=============================================== ============ ============ ============ ============
figure (sign-off)                               850 ECO      850 fix      1 GHz ECO    1 GHz fix
=============================================== ============ ============ ============ ============
setup at SS, func                               +128.1 ps    +126.8 ps    +26.9 ps     +27.8 ps
hold at FF                                      +9.4 ps      +9.4 ps      +6.0 ps      +5.8 ps
clock skew, port skew                           62.1, 26.4   62.1, 26.5   54.2, 35.1   54.2, 35.0
frozen against the start                        7 of 7       7 of 7       7 of 7       7 of 7
nets rerouted (stage's changed nets)            163 (163)    50 (50)      160 (160)    46 (46)
cells added or moved, resized, removed          0, 0, 0      0, 0, 0      0, 0, 0      0, 0, 0
synthesized cells                               32,231       32,211       32,824       32,159
static IR drop                                  0.81%        0.81%        0.87%        0.87%
power on the workload (in the macros)           52.2 mW      52.2 mW      61.0 mW      61.0 mW
                                                (43.3)       (43.3)       (50.7)       (50.7)
lines, branches covered                         98.9, 97.7%  98.9, 97.7%  98.9, 97.7%  98.9, 97.7%
mutants caught, control mutants                 100, 100%    100, 100%    100, 100%    100, 100%
=============================================== ============ ============ ============ ============

The ECO columns equal those of release 1.2 (``full-7.rst``). The longest chain of the run is the 1 GHz grade's: its
base, ECO revision and fix built in 21 minutes, then the fix's sign-off, which ended only in its third start, at 21:46
UTC, four hours after the run began. With the two waves of commit 50a5ec0 the chain
is the build, the base's and ECO's sign-offs side by side (about 100 minutes in this run), and the fix's (about 75
minutes beside two others), about 3 hours 20 minutes in all, well inside a working session.

Not run: ``signoff run --release`` on any of the six configurations.
