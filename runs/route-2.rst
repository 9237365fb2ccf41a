First full sign-off run
=======================

A clean chain from commit b9f78a2, with the back-end scripts and bench that
were then being written (committed since in 61a6008 and a45fe88), went from
synthesis to GDS, and the whole sign-off ran on it in 76 minutes at four jobs.

.. code-block:: text

   SIGNOFF FAIL snoop_filter_slice (not signed off): 26 passed; failed: crossings,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

================================ ===============================================
figure                           value
================================ ===============================================
setup, func, SS (sign-off)       +86.4 ps
hold, FF (sign-off)              +7.1 ps
clk insertion and skew, SS       272 ps and 33 ps (project's own check)
clk insertion and skew, FF       172 ps and 27 ps
DRC                              0 outside the stock rules
global-route overflow            8 gcell edges over the derated capacity, none over the real tracks
die                              286.85 x 250.56 um (71,873 um2)
cells, standard-cell area        47,973, 7,242 um2, utilization 54.3%
SLVT share                       0.9%
power, IR drop                   51.8 mW, 0.59%
================================ ===============================================

The three failures and what followed:

.. code-block:: text

   fail unlisted/func: 55 crossings with no [[crossing]] entry
   fail slew/func/SS: 7 pins over; worst scan_enable_411/A 0.4002 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[15]
   error run: runs/signoff.csv has no row for snoop_filter_slice

The crossings were listed in the configuration (7 of 7 passed on the route-1
layout). The slew misses sat on the scan_en tree, which case analysis had hidden
from repair: repair and the limit report now run with it lifted, and outputs
get port buffers, after which electrical passed 13 of 13 on a rebuilt layout
(slack 36 of 36, clocks 16 of 16, with `--only`). The run record is open until a
full run is recorded. Hold repair added about 11,000 delay cells, mostly on
scan links, and fast-corner hold margin is thin (+7 to +9 ps).
