Synthesis margin for the scan flops
===================================

The first placement of the real RTL missed the core clock by 38.6 ps, on the DCT row and
column multipliers (27 cells deep, nearly all of it logic, with small loads).

Cause
-----

Synthesis maps every register to a plain QN flop and timed the design with its setup time.
The scan swap after the floorplan puts SDFH flops in their place, whose setup is about 42 ps
at SS against about 20 ps, so every register-to-register path loses some 20 ps after
synthesis has shaped it::

  u_image_coder.u_dct_row.g_two_lanes.even_product[1][20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     -42.2  840.7   library setup time
             -62.9   slack (VIOLATED)

Fix
---

Synthesis aims at a core clock 20 ps shorter than the constraints (setup uncertainty 38 ps
on cclk in its own script only). A higher synthesis effort was tried too, which took five
times as long and gained less. Each variant was placed once.

==================================== ======= ========== ========== =========== ==========
Synthesis                            time    area (um2) cells      WNS (ps)    TNS (ps)
==================================== ======= ========== ========== =========== ==========
as the constraints                   16 s    10,128     41,577     -38.6       -81.1
effort high                          59 s    10,115     41,603     -12.9       -67.3
20 ps margin on cclk (chosen)        16 s    10,134     41,528     +8.0        0
==================================== ======= ========== ========== =========== ==========

Area includes the SRAMs' Liberty area (3,515 um2). One placement of each is not enough to
rank the last two closely; the margin costs nothing in area or run time, so it stays.
