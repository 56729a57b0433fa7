Power grid stacks above M6
==========================

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that carry power only.
M6 and M8 both run east to west, so the upper straps can only be fed by via stacks through
M7, from M5 to M8 or from M6 to M9.

Cause
-----

The first grid joined M5 to M8, with the M8 straps 1.9 um into each 10.8 um pitch. The grid
builder placed no stack and gave no message, and the whole core grid came out cut off from
the M9 pins, so the floorplan stopped::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 3301 cell and
  8 block pins. The largest: (2.160, 2.160) - (319.680, 64.800) um
  [ERROR PDN-0179] Unable to repair all channels.

A stack lands on M6 and on M8 with pads of the strap's width. Where such a pad came within
about 1.6 um of a strap of the other net on that layer, the builder dropped the stack. With
the M8 straps 1.9 um in, they lay 0.7 um above the M6 pairs.

Fix
---

The M6 pairs start 0.405 um into each 5.4 um pitch and the M8 straps 3.0 um in, which leaves
1.9 um between an M8 strap and the M6 pair below it. Both stacks are built: M5 to M8 and M6 to
M9. Their cut pitch is 0.114 um, the wider of the two that the kit's deck asks above M6.

The grid was placed on the same floorplan for each setting:

============================ ============== ========================= =====================
M6 and M8 offsets (um)       M8 to M6 gap   stacks                    grid
============================ ============== ========================= =====================
0.513, 1.9 (M5 to M8)        0.7 um         none                      cut off
0.513, 2.749 (M6 to M9)      1.56 um        none                      cut off
0.405, 2.641 (M6 to M9)      1.56 um        none                      cut off
0.405, 2.749 (M6 to M9)      1.67 um        336                       connected
0.405, 3.0 (M6 to M9)        1.92 um        336                       connected
0.405, 3.0 (both, chosen)    1.92 um        708 M5-M8, 348 M6-M9      connected
============================ ============== ========================= =====================

Not checked
-----------

The stacks have not been through the kit's DRC deck, and static IR drop has not been run.
The M7 landings of the stacks take some M7 tracks, which global routing has not yet seen.
