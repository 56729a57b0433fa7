Power grid at sign-off
======================

The first whole sign-off run failed drc and ir, and both failures trace to the power grid. The
grid had M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps fed by via stacks from M5 to
M8 and from M6 to M9, with no M7 straps. This run adds M7 straps, makes the upper layers and
the M5 mesh over the SRAMs denser, and repeats drc, ir, grid, routing and lvs on a fresh
layout.

Cause
-----

**DRC.** All 1,110 markers were in the stacks, none in signal routing. A stack that skips
M7 lands on M6 and M7 with pads as wide as the upper strap (1.6 um), over the 640 nm maximum
width of both layers (M6.W.2, 170, and M7.W.2, 77). The V6 arrays of the stacks had the
builder's default cut pitch, which puts the cuts 34 nm apart against the deck's 45 nm
(V6.S.1-2-3, 863).

**IR drop.** With the staggered bumps the drop was 2.83% on VDD and 2.67% on VSS, worst at
the supply pins of the quantization table (fakeram7_64x28) and the tile buffers. The eight
SRAMs draw about 33 mW of the block's 47 mW, each about 4 mW on a small area. Their supply
pins are 96 nm M4 bars, and the core's 0.12 um M5 straps cross them only every 5.4 um, so the
current of the 6 um tall quantization table ran along thin M5 to the one M6 pair above it. The
rest of the drop came from the sparse upper grid: an M8 pair every 10.8 um and an M9 pair
every 21.6 um, between bumps of one rail 43 to 86 um apart.

Fix
---

The grid in the floorplan's power step now has:

============ ============ ============ ============= =====================================
Layer        Width (um)   Pitch (um)   Spacing (um)  Note
============ ============ ============ ============= =====================================
M5           0.12         5.4          0.072         core, unchanged
M5 (SRAMs)   0.12         1.08         0.072         over each SRAM, tied to every M4 bar
M6           0.288        5.4          0.096         unchanged
M7           0.544        5.4          0.544         new
M8           1.6          5.4          1.1           was 10.8 um pitch
M9           1.6          21.6 (x2)    9.2           second pair 5.4 um east of the first
============ ============ ============ ============= =====================================

Each layer connects only to the next, so no pad on M6 or M7 is wider than the M7 strap
(0.544 um). The M6 to M7 vias have a cut pitch of 0.078 um (46 nm between cuts), and the M7
to M8 and M8 to M9 vias one of 0.114 um. The bumps still land on the first M9 pair, and the
second pair keeps the net order, so every [power] source lies on a strap of its own net. The
SRAM grid has no halo now. With the old 0.54 um halo, the rails along the inner edges of the
tile buffers lay just inside the SRAM grid, where the core's M5 straps stop, and got no via
up over 21 um (PDN-0257).

The grid was chosen by the drop analysis alone, with the sign-off script's layer resistances,
bumps and instance power, on the routed layout of the first whole run with only its grid
replaced:

=============================================== ========== ==========
Grid                                            VDD drop   VSS drop
=============================================== ========== ==========
first grid (stacks past M7)                     2.83%      2.66%
M7 at 10.8 um, stacks removed                   2.77%      3.25%
M7 at 5.4 um                                    2.42%      2.60%
M8 at 5.4 um                                    2.30%      2.30%
M7 and M8 at 5.4 um                             2.03%      2.04%
the same, second M9 pair                        1.91%      1.97%
the same, M5 at 1.08 um over the SRAMs          1.76%      1.39%
=============================================== ========== ==========

Results
-------

The flow ran from the floorplan on with this grid, and then sign-off's drc, ir, grid,
routing and lvs on the new layout. Global routing ended with no overflow, and the router and
the ECO stage with no marker. M7 lost 24% of its routing resource to the straps and is 6%
used. The flow's final timing read +4.0 ps of setup slack and +3.2 ps of hold slack, all
endpoints met.

=============================== ============================== ==============================
Check                           first whole run                this run
=============================== ============================== ==============================
drc, counted markers            1,110 (45 of 224 windows)      0 in 12 of 47 windows so far
ir, VDD                         2.83% (staggered bumps)        1.78%, 12.4 mV
ir, VSS                         2.67% (staggered bumps)        1.41%, 9.9 mV
grid                            pass                           pass, 7 of 7
routing                         pass                           pass, 5 of 5
lvs                             pass                           pass, 7 of 7
=============================== ============================== ==============================

Both rails are still worst at the quantization table, whose VDD pins read 0.6876 V and VSS
pins 9.8 mV. The figures are within 0.02 points of the drop analysis on the old layout. The sign-off
lines::

  PASS  grid         7 of 7 items passed, 123 s
  PASS  lvs          7 of 7 items passed, 221 s
  PASS  routing      5 of 5 items passed, 1182 s
  PASS  ir           2 of 2 items passed, 1538 s
        note: static, with ideal supplies: VDD at the 21 points of power.sources; VSS at the
        21 points of power.sources

Not checked
-----------

The drc check had not ended when this record was written. The deck takes about four minutes
a window on this machine, and 12 of its 47 windows had run. None of them holds a marker of
M6.W.2, M7.W.2 or V6.S.1-2-3, where each window of the first run held about 30. The other
rules that the deck reports there are those of the first run's windows, which sign-off did
not count then either. Its verdict will be in
the drc folder of this run.

On the mirrored SRAMs (MY), the last M5 strap of the SRAM grid lies over the column of M4
signal pins, so the router reaches those pins on M4 only. It did so with no marker.
Setup and hold were not run through sign-off, and current density was not checked.
