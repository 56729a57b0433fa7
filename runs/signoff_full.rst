Whole sign-off run
==================

The run was ``signoff run signoff/voghera_enc.toml -j 4 --out build/signoff/full`` on the layout
after the routed ECO (``make signoff``). A first run with the default core count was killed
for memory after 16 minutes, while other jobs shared the machine; with four cores it took
49 minutes.

Configuration
-------------

- ``[files]`` names the synthesized netlist, the final DEF and the merged GDS.
- ``[power]`` feeds each rail at its bumps, as the chip will. The bumps stand in two rows, a
  quarter and three quarters of the core height up, 43.2 um apart along a row, VDD and VSS
  alternating along a row and from row to row, so each rail's bumps are 53 um apart. A bump
  feeds the M9 strap under its 16 um pad at three points.
- ``[[crossing]]`` lists the lane FIFO pointers, the dropped-header and written-header
  counts, the bridge request and acknowledge as synchronisers, the FIFO words and the bridge
  payloads both ways as qualified data, and the four reset ports. The names come from the
  drafts of a crossings run on the routed netlist. The credit toggles need no entry: the
  constraints time ``tileN_credit`` as cclk outputs under the 0.9 ns bound, and the search
  finds no crossing there (an entry for them failed as matching nothing).
- ``[[allow]]`` lists the two unread inputs, ``htrans[0]`` and ``test_mode``, each with its
  reason.

Result
------

The verdict is ``SIGNOFF FAIL``: 24 checks passed, and rtl, ir, drc, sdc and record failed
(frozen, antenna, rebuilt, levels and faults had nothing to judge). Slack, clocks,
electrical, crossings, lvs, routing, equiv, gatesim, bench and the throughput goal passed.

================================== ==================
Figure                             value
================================== ==================
setup slack, func SS / TT / FF     +10.8 / +128.2 / +138.2 ps
hold slack, func SS / TT / FF      +30.2 / +18.4 / +2.6 ps
hold slack, shift SS / TT / FF     +30.2 / +18.4 / +2.6 ps
mean cclk arrival, SS              298 ps
clock slew at registers (TT)       24.3 ps (limit 60)
port skew (tclk capture flops)     106 ps (limit 125)
router markers                     0
cells, cell area                   50,237, 8,442 um2
utilisation                        61.6%
power                              46.7 mW
wire length                        283,209 um
bench throughput                   1061.2 Mpixel/s
================================== ==================

The ECO closed both failures of the timing-only run: removal in shift went from -44.6 ps to
met, and the clock slew at the tile writer from 91.6 to 24.3 ps at TT.

Failing checks
--------------

::

  FAIL  ir           0 of 2 items passed, 2011 s
        fail drop/VDD: 3.5924 % (at most 2), 25.1 mV at u_tile_buffer_0.u_macro (27.8, 54)
        fail drop/VSS: 3.9716 % (at most 2), 27.8 mV at u_quant_table.u_macro (130.435, 4.896)
  FAIL  sdc          24 of 25 items passed, 2536 s
        fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 2 more: [-0.298, 0.152] ns
        against the mean clock arrival at SS (min at most 0, max at least 0.45); ...

::

  FAIL  drc          3 of 6 items passed, 2557 s
        fail rule/M6.W.2: 170 of 'Max. vertical width of M6 : 640nm' at (180.66, 48.36) ... and 167 more
        fail rule/M7.W.2: 77 of 'Max. horizontal width of M7 : 640nm' at (180.36, 51.16) ... and 74 more
        fail rule/V6.S.1-2-3: 863 of 'Min. spacing between V6 : 45nm' at (180.52, 56.68) ... and 860 more
        note: the deck ran on 45 of the die's 224 windows; --seed draws others

**DRC.** All three rules fail in the grid's via stacks from M6 up to M9, not in the routing:
the stacks land on M6 and M7 with pads as wide as the M8 and M9 straps (1.6 um, over the
640 nm that the deck allows on those layers), and the V6 arrays stand closer than 45 nm. The
grid needs landing pads no wider than 640 nm (or split into several) and a ``-cut_pitch`` on
the M6 connections, as it already has above M6. Routed wires and vias have no marker.

**IR drop.** The run fed VDD and VSS from one row of bumps each (VDD a quarter of the height
up, VSS three quarters up), so the far edge of each rail was 45 um from any bump. The worst
points are at SRAM supply pins on the far side. The bumps were then staggered as above, and the run
repeated the drop analysis alone on the same layout and power:

=============================================== ========== ==========
Bumps                                           VDD drop   VSS drop
=============================================== ========== ==========
one row a rail (whole run)                      3.59%      3.97%
staggered, VDD first in the lower row (chosen)  2.83%      2.67%
staggered, VSS first in the lower row           3.09%      2.42%
=============================================== ========== ==========

Both staggered patterns put the worst point of both rails at the supply pins of the
quantization table (130.4, 5) um, on the south edge, which takes its supply only from the M5
straps over its M4 bars. The 2% limit needs more straps or cuts over that SRAM, or a denser
bump array than 53 um a rail; the grid is outside this stage, so the drop stays open.

**Scan input delays.** In the functional mode ``scan_in`` is timed from the clock itself
(``-clock cclk``), which after the tree leaves only 152 ps of the 450 ps budget once counted
from the mean clock arrival (298 ps). The test ports need ``at_mean_arrival`` like the other
ports, or no functional delay at all, since the specification times them in shift only.

**RTL.** 412 of 12,782 registers' next states differ from the RTL, in the tile reader,
the palette coder and the bit packers. Those three files changed at 18:35 to 18:38, after
the synthesis that this layout was built from (17:32), so the layout is older than the RTL.
``make gds`` rebuilds it from the current RTL.

**Record.** ``runs/signoff.csv`` has no row yet; it needs a run with ``--record`` once the
rest passes.

Not checked
-----------

The ECO was checked by the whole run, not by a second timing-only run. The drop figures of
the staggered bumps come from the sign-off's own drop script run by hand on the same layout,
not from a whole run.
