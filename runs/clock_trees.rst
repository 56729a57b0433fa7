Clock trees
===========

The core clock enters at the middle of the south edge. Its trunk runs to mid-height and splits
at the half, quarter and eighth points of the core (x = 159.8 um, then 81.0 and 238.7 um,
then 41.6, 120.4, 199.3 and 278.1 um), and each eighth point feeds two taps a quarter of the height above and
below mid-height, so the eight taps sit at equal wire length from the pin. The core is
315.4 um wide rather than the plan's 300, so the split points follow the core's own middle
rather than x = 150 um.
Leaf trees are built from the tap nets, and the SRAM clock pins are taken off before the tree
and connected after it. The lane clocks drive their 36 capture flops from one buffer at the
pin and the rest of the lane from a second one with its own tree. hclk gets one small tree.
Insertion is read at every register clock pin, midway between early and late arrival, with
the placement estimates and the clock wires priced on M5.

First tree
----------

The first run passed the tap nets and the 84 clock-gate outputs to the tree builder in one
call. The gated registers came out 150 to 200 ps after the free ones::

  Clock cclk
   409.41 source latency u_image_coder.u_color_convert.g_chroma_slot[0].g_chroma_quadrant[2].bank[9]$_DFF_P_/CLK ^
  -185.24 target latency u_tile_reader.rd_en$_DFF_P_/CLK ^
   229.73 setup skew

Hold repair then put in 5,012 buffers, mostly on the scan paths between gated and free
registers.

Cause
-----

The builder balances each listed net on its own. Built together, the tap trees were made
before the gated ones, so a tap reached its clock gates as late as its registers and the
whole gated tree came on top. Built in a first call, the gated trees are known to the second,
which then reaches each gate early by the insertion behind it. Within a tap the gated and
free registers then agreed to a few ps, but the taps themselves did not: a tap with few or
no gates ended near 200 ps, one with the colour converter near 320 ps.

=== ============ ============ ==========
tap registers    gated        mean (ps)
=== ============ ============ ==========
0   139          768          312.5
1   95           0            203.2
2   343          3,904        315.7
3   773          96           262.3
6   435          0            223.9
=== ============ ============ ==========

Fix
---

The stage builds the gated trees first, then the tap trees, and then balances the taps. It
reads each tap's mean insertion at the slow corner and puts delay buffers (BUFx4f, about
20 ps each) between the trunk and every tap that is behind the latest, then measures again,
three rounds at most. The trunk, the taps and the delay buffers are then kept from repair.

========================== ================= ================= ============
Placement estimates        cclk SS (ps)      cclk FF (ps)      hold buffers
========================== ================= ================= ============
one call                   110.8 to 416.4    n/a               5,012
gated trees first          199.2 to 342.4    119.0 to 202.9    n/a
taps balanced              285.2 to 354.0    165.4 to 206.7    3,161
========================== ================= ================= ============

The spread of the core clock fell from 143 to 69 ps at the slow corner and from 84 to 41 ps
at the fast one, which is inside the 80 ps target. After routing it is 51 ps, and 27 ps once
the SRAMs have their own leaf buffers (see the sign-off timing record).

Lane and bus clocks
-------------------

====================== ============== ============== ==================
Routed, SS / FF (ps)   capture        other flops    window spread
====================== ============== ============== ==================
tclk0                  44 / 25        to 154 / 97    0.9 / 0.7
tclk1                  44 / 25        to 154 / 96    1.7 / 1.3
hclk                   n/a            61 / 35        n/a
====================== ============== ============== ==================

Capture insertion is the latest arrival at the lane's capture flops (target 120 ps). The
window spread is that of the data delay from the tile pins less the clock insertion, over the
36 capture flops of the lane (target 60 ps).

Not checked
-----------

The slow-corner insertion at placement reached 354 ps on the tile writer of lane 0, above the
350 ps target. It is 311 ps on the routed and extracted layout after the ECO.
