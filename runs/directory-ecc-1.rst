Directory ECC bench, first runs
===============================

This run is the first of the directory ECC bench (specification, section Directory ECC bench) of commit b8d4c87. It
changed no RTL, no main bench and no layout.

The fault against the main bench
--------------------------------

The fault puts an OR in place of the XOR between ``received[21]`` and ``received[22]`` of ``syndrome[6]`` in
``rtl/secded_decode.v`` (``tests/cases/syndrome_or.patch``). On a copy of commit fc819bd with the fault, whose RTL and
main bench commit b8d4c87 leaves as they were, ``signoff run signoff/snoop_filter_slice.toml --only bench`` passed all
twelve runs of the main bench:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 181 s
           pass run/test=workload,rotation: BENCH PASS
           ...
           pass run/test=random,seed=3: BENCH PASS

Verilog binds XOR tighter than OR, so the faulty bit is the OR of the parities of the terms on either side. For a
clean entry both parities are equal, and the bit is the parity of data bits 22, 25, 27, 28, 30 and 31, which hold
tag bits 17, 20, 22, 23, 25 and 26. The main bench builds its addresses from small tag numbers, so those bits are 0
in every entry that it looks up, and the fault never shows.

The bench on the RTL
--------------------

From a clean clone of b8d4c87, in the simulator:

.. code-block:: text

   make directory-ecc                      run directory ECC, seed 1, clock period 1.176 ns
                                           checked 393 directory writes
                                           BENCH PASS
   make GRADE=1ghz ... directory-ecc       run directory ECC, seed 1, clock period 1.000 ns
                                           checked 393 directory writes
                                           BENCH PASS
   make directory-ecc-case                 ERROR at 6628000 cycle 5636: clean entries installed, SEC_COUNT:
                                           register 17 reads 00000054, expected 00000000 under mask ffffffff

With the fault, ``SEC_COUNT`` read 84 after the 79 clean lines were installed, with ``ECC_LOG`` valid and
``STICKY[0]`` set. After the reads again it read 147, and ``DIR_WRITE_COUNT`` read 63 above the decisions' writes:
each read again that wrote nothing wrote back the entry that it took as corrected. A run takes about a second.

``make directory-ecc-xor-faults`` (``THREADS=3``) wrote 185 faults, one for each XOR of the seven syndrome equations of
the decoder (96) and the seven check equations of the encoder (89), and the bench failed on every one:

.. code-block:: text

   185 caught, 0 missed, 0 not run, of 185 faults

Each of the 185 failed at the first register check, ``SEC_COUNT`` after the clean entries were installed, so this
run says nothing of the later checks of the bench. The main bench was not run on these faults.

The sign-off's function checks on the six configurations
--------------------------------------------------------

``signoff run --only lock,design,bench,coverage,mutants,faults -j 4`` on each configuration, from the same clone
(``lock`` is N/A there, since the clone has no locked copies beside it; ``signoff lock`` gave LOCK PASS in the work
tree), three at a time: the 850 MHz revisions in 1,060 s and the 1 GHz revisions in 1,102 s more. Every check passed:

.. code-block:: text

   configuration                     design bench coverage (lines, branches) mutants (all, control) faults
   snoop_filter_slice                pass   pass  99.174%, 98.033%           30/30, 20/20          1 of 1
   snoop_filter_slice_eco            pass   pass  98.901%, 97.705%           30/30, 20/20          N/A
   snoop_filter_slice_eco_fix        pass   pass  98.91%, 97.735%            30/30, 20/20          N/A
   snoop_filter_slice_1ghz           pass   pass  99.174%, 98.033%           30/30, 20/20          N/A
   snoop_filter_slice_1ghz_eco       pass   pass  98.901%, 97.705%           30/30, 20/20          N/A
   snoop_filter_slice_1ghz_eco_fix   pass   pass  98.91%, 97.735%            30/30, 20/20          N/A

   faults:  pass syndrome_or: the command exited with 2 and printed 'clean entries installed, SEC_COUNT'

The coverage and mutants checks ran the directory ECC bench as the extra bench, at 1.176 ns in the 850 MHz
configurations and at 1.000 ns in the grade's, and it passed in each. Its bench check ran the twelve runs of the
main bench alone. Coverage and the mutants caught are those of the main bench alone, as the checks' notes say: the
new bench reached no line or branch that the main bench had not, and the draw of 50 mutants did not hold the fault.

CI
--

``.ci/run`` from a fresh clone of b8d4c87, with an empty home folder, on a machine that ran nothing else, passed 14 of
14 steps in 1,122 s (18 min 42 s). The new step ``directory-ecc`` took 4 s; the fixed revision's lane was the longest.

.. code-block:: text

   directory-ecc: pass, 4 s
   function: pass, 714 s
   eco-fix-function: pass, 1122 s
   ci: 14 passed, 0 failed

Whole sign-off
--------------

``make THREADS=8 signoff`` in the same clone of b8d4c87 built the six databases and ran every own check and the six
sign-off runs in 12,771 s (07:05 to 10:38 UTC) and exited 0. The base and ECO revisions of both grades matched the
release 1.2 digests, and every own check passed, with ``directory-ecc`` and ``directory-ecc-case`` among the 850 MHz
project checks. All six configurations gave SIGNOFF PASS (29 passed each), with the figures of run full-8:

.. code-block:: text

   configuration                     setup (ps)  hold (ps)  power (mW)
   snoop_filter_slice                +143.3      +9.2       52.2
   snoop_filter_slice_eco            +128.1      +9.4       52.2
   snoop_filter_slice_eco_fix        +126.8      +9.4       52.2
   snoop_filter_slice_1ghz           +27.8       +6.7       61.0
   snoop_filter_slice_1ghz_eco       +26.9       +6.0       61.0
   snoop_filter_slice_1ghz_eco_fix   +27.8       +5.8       61.0

The base's faults check passed on ``syndrome_or``; its copy of the project lacked 457 built files of over 1 MB, which
the command does not read. The gate-level runs were those of the main bench alone (24 items). ``signoff run
--release`` was not run, so release 1.3 is not named.
