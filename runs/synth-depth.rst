Tracker depth from synthesis
============================

The tracker depth is the one parameter that the specification lets move the size,
within 24 to 48 entries, and it is to be set to come nearest the planned 50,000
cells. The RTL of commit c003f56 was synthesized at the three depths at the slow
corner and 1176 ps, before scan insertion.

===== ====== ========= ===============
depth cells  registers worst slack
===== ====== ========= ===============
24    23,703 7,444     met (estimate)
32    27,074 8,173     met (estimate)
48    33,211 9,635     met (estimate)
===== ====== ========= ===============

Each entry costs about 400 cells, mostly its 38-bit line compare and its
clock-gated state. The memory queue (16 requests with their headers) and the
two 512-bit input registers of the data ports are the next largest parts.
Even at 48 entries the slice stays well short of 50,000 cells, so the depth
was set to 48 and no logic was added to reach the planned size. The placed
design at 48 entries has 35,535 cells (run place-48).

The slack column is the synthesis tool's estimate with ideal clocks and wires
estimated by fan-out, not a placed figure.
