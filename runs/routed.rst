Routed design
=============

The clock-tree stage repairs setup and hold in both corners (SS for setup with a 5 ps margin,
FF for hold with a 15 ps margin) and places the result. Global routing uses M2 to M7 for
signals and M4 to M7 for clocks, repairs again on the routed estimates, and detailed routing
then finishes on the same layers. M1 carries only the cells' pins, and M8 and M9 only the
grid. Every stage runs with eight threads.

Global route
------------

The first global routes ended with a few gcell edges over their adjusted capacity, each by
one or two tracks, and each with free tracks of the layer left::

  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
  M6              365977         96361           26.33%             2 /  0 /  4

The report placed them at x = 234 and 245 um, under the via stacks that join the M6 straps to
M9. The stacks take M6 tracks that the uniform adjustment on M6 counted again. With no
adjustment on M6 the last track moved to M2 beside the clock trunk's root buffer in the middle
of the core, and a slightly lower adjustment on M2 cleared it.

============================================= ======================== ===============
Adjustment (M2, M3, M4, M5, M6, M7)           edges over, total tracks  layer
============================================= ======================== ===============
0.45, 0.35, 0.25, 0.2, 0.2, 0.2               3, 4                     M6
0.45, 0.35, 0.25, 0.2, 0.15, 0.2              2, 2                     M6
0.45, 0.35, 0.25, 0.2, 0.1, 0.2               1, 1                     M6
0.45, 0.35, 0.25, 0.2, 0, 0.2                 1, 1                     M2
0.40, 0.35, 0.25, 0.2, 0, 0.2 (chosen)        0, 0                     n/a
============================================= ======================== ===============

Use is 20% on M2, 24% on M3, 33% on M4 and 21% or less above. The tightest spot, at
(233, 39) um beside the stacks, is at 105% of what detailed routing can fill, and it routed
clean. The repair on the routes adds about 880 hold buffers.

Detailed route
--------------

Detailed routing takes 17 to 21 s and ends with no marker and no wiring fault. The kit's LEF
has no antenna rules, so the antenna check finds nothing and no diode is placed.

Figures
-------

================== ================ ================ ================ ================
Stage              SS setup (ps)    SS hold (ps)     FF setup (ps)    FF hold (ps)
================== ================ ================ ================ ================
placement          -5.5             +21.4            n/a              n/a
clock tree         +20.9            +31.1            +138.3           +15.0
global route       +23.9            +37.5            +138.9           +15.0
final, extracted   +18.3            +34.8            +138.3           +11.5
================== ================ ================ ================ ================

TNS is zero in every row after placement. Placement reads one corner with ideal clocks; the
later rows read both corners with the built trees. The final row is the router's own extraction of
the routed layout before the ECO.

=================== ========= =========== ==============
Stage               cells     area (um2)  time (s)
=================== ========= =========== ==============
placement           44,279    7,794       7
clock tree          49,337    8,353       76 to 190
global route        50,222    8,440       20 to 24
detailed route      50,222    8,440       17 to 21
=================== ========= =========== ==============

Cells and area leave out the taps and the SRAMs. The area grows by 8% from placement, most of
it hold buffers on the scan paths.

Not checked
-----------

The estimate of each stage is the flow's own. The sign-off timing of the routed layout is in
the sign-off timing record.
