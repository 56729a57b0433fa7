Release 1.3: lossless mode from spare cells
===========================================

Release 1.3 wires ``CTRL.LOSSLESS`` into release 1.2 from eight of its spare cells, in metal
alone. The RTL, model and bench change is ``eco/voghera_enc_eco2.patch``, applied after
release 1.1's. The layout change is ``make eco2`` on release 1.2's final DEF, with the map in
the specification (Floorplan, Metal-only change of release 1.3). The figures below come from
the whole run of ``signoff/voghera_enc_eco2.toml`` with ``--record`` on the working build of
commit c33335f (``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``), whose
layout the later commits leave unchanged, and from the DRC draws run beside it.

Function first
--------------

The gate change was designed on release 1.2's netlist before any routing. Its first
connections (those of ``flow/eco2_config.tcl`` without the buffer below), applied to a copy
of release 1.2's netlist by a throw-away script, were proved equal to the patched RTL by the
project's equivalence check (EQUIVALENT, exit 0), so that the layout took only a change known
to be right. The final netlist then passed the
sign-off's equiv check against the resynthesized patched netlist (12,946 of 12,946 registers)
and its rtl check against the patched RTL.

The first layout drove the 110 um net to group g28 from the spare flop's QN. A partial
sign-off run (frozen, slack, electrical) passed, but the far end slewed at 307 ps at SS, so
the group's BUFx2 now drives that net (c33335f): 174 ps at the far end, 45 ps at the flop.
Routing was tried with M5 as the top layer first. Every release net that the change reroutes
lay on M4 or below, so the top layer went down to M4, which also holds V4 and M5, and the
change still routed with no marker.

The stage
---------

::

  5_7_route: done in 11 s
  eco2: 20 nets to route (8 new), 52241 nets held with 928226 shapes
  eco2: 0 router markers, 0 nets without wiring
  eco2 splice: 12 nets rewired and 8 added, 52320 taken from the start unchanged
  eco2: 20 nets rerouted, 8 new and 12 of the start's, 0 removed
  6_final: done in 25 s

The routing session reads release 1.2's DEF, makes the 26 connections, destroys the wiring
of every net whose pins change, and copies every other net's wiring into special wires, so
that the router neither moves nor rips it up. The changed nets are routed on M2 to M4, and
only their statements go back into release 1.2's DEF, whose COMPONENTS section stays line for
line. The stage repeated its DEF byte for byte in two builds at eight threads.

Nets rerouted, and the goal of 20:

* 8 new nets: ``eco2_lossless_n``, ``eco2_lossless``, ``eco2_lossless_far``,
  ``eco2_lossless_next``, ``eco2_write_data``, ``eco2_write_value``, ``eco2_read_value`` and
  ``eco2_packer_over_n``;
* 8 release nets whose pins change: the two that lose a load (``eco1_net_eco1_380_Y``,
  ``net3714``) and the six that gain one (``_00372_``, ``net2296``, ``_41423_``,
  ``_41424_``, ``eco1_net_eco1_281_Y``, ``clknet_leaf_27_cclk_tap_4``);
* 4 tie nets that give up spare inputs: ``spare_g32_tielo_0_net``,
  ``spare_g32_tielo_1_net``, ``spare_g32_tiehi_0_net`` and ``spare_g28_tiehi_0_net``.

A net whose pins change is routed again whole, so these 20 are the least that the change can
touch, and no other net moved. Together they hold 315 um of wire, 116 um before.

Sign-off
--------

::

  PASS  frozen       19 of 19 items passed, 245 s
  PASS  equiv        6 of 6 items passed, 1194 s
  PASS  slack        45 of 45 items passed, 772 s
  PASS  clocks       28 of 28 items passed, 1639 s
  PASS  rtl          7 of 7 items passed, 1794 s
        note: not a full proof: 313 of 39505 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1793 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS voghera_enc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen: ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
  frozen: layer/V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad: 0 changes; 0 except names that match no change
  goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0),
         nets_rerouted 20 (at most 20)
  equiv registers: 12946 of 12946 registers' next states proved equal to the synthesised netlist

Every other check passed as well (lock, design, size, bench, structure, coverage, lvs, grid,
placement, electrical, parasitics, corners, routing, crossings, power, macros, exceptions,
constrained, sdc, gatesim, ir, mutants). ``runs/signoff.csv`` takes the run's 15 figures.

GDS layers
----------

``make eco2-layers`` compares the merged GDS of release 1.3 with release 1.2's, layer by
layer, on the top cell's own shapes and via cells, and checks that the cell instances are the
same in name and place (310,411 in each):

========================================= ========== ==========================================
Layer                                     Polygons   State
========================================= ========== ==========================================
M1                                        84         changed, where wires land on cell pins
V1                                        84         changed
M2                                        161        changed
V2                                        224        changed
M3                                        152        changed
V3                                        134        changed
M4                                        58         changed
V4 to V9, M5 to M9, pins, labels, outline 0          unchanged
GATE, V0 and the cells' own layers        0          unchanged, the same cell instances
========================================= ========== ==========================================

Seven masks change: M1, V1, M2, V2, M3, V3 and M4.

Changed paths
-------------

``make eco2-paths`` gives the worst path through each changed net at SS and FF, each corner
in a session of its own on the sign-off run's parasitics. A clock leaf is judged by the paths
that start or end at its registers.

============================= ========= ========= ===========================================
Net                           Setup SS  Hold FF   Worst path (setup)
============================= ========= ========= ===========================================
``eco2_packer_over_n``        +133.5 ps +123.1 ps ``code_end_q[6]`` to ``final_bits_q[4]``
``net3714``                   +133.5 ps +123.1 ps the same
``eco2_lossless_far``         +357.5 ps +134.9 ps LOSSLESS to ``final_bits_q[12]``
``eco2_lossless_n``           +357.5 ps +42.1 ps  the same; hold to its own D
``eco2_lossless``             +698.7 ps +42.1 ps  LOSSLESS to its own D
``eco2_lossless_next``        +396.5 ps +42.1 ps  ``address_q[11]`` to LOSSLESS
``eco2_write_value``          +660.4 ps +132.8 ps ``write_data_q[1]`` to LOSSLESS
``eco2_write_data``           +660.4 ps none      the same
``eco2_read_value``           +192.0 ps +69.1 ps  ``address_q[7]`` to ``read_data_q[1]``
``eco1_net_eco1_380_Y``       +192.0 ps +97.7 ps  the same
``eco1_net_eco1_281_Y``       +377.0 ps none      ``address_q[7]`` to ``read_data_q[0]``
``_41423_``                   +380.1 ps +86.2 ps  ``address_q[11]`` to ``enable_q``
``_41424_``                   +380.1 ps +104.9 ps the same
``_00372_``                   +584.2 ps +31.5 ps  ``write_data_q[1]`` to ``huffman_low_q[1]``
``net2296``                   +223.2 ps +95.9 ps  reset to ``counter_q[2][6]``
``clknet_leaf_27_cclk_tap_4`` +104.0 ps +21.1 ps  ``counter_q[2][1]`` to ``counter_q[2][31]``
the four tie nets             none      none      no timed path
============================= ========= ========= ===========================================

SS hold and FF setup of each net are in ``build/eco2/reports/eco2_paths_SS.rpt`` and
``_FF.rpt``; the least of them is +62.5 ps (SS hold on the clock leaf). Paths from
``write_data_q[1]`` cross from hclk and are bounded by the 0.9 ns maximum delay. The block's
worst slacks are those of release 1.2: setup +22.1 ps at SS and hold +9.4 ps at FF, on paths
that the change does not touch.

Before and after
----------------

Release 1.2 from its release run (runs/release_1_2.rst), release 1.3 from the run above:

============================== ==================== ====================
Figure                         Release 1.2          Release 1.3
============================== ==================== ====================
Setup slack, SS                +22.1 ps             +22.1 ps
Hold slack, FF                 +9.4 ps              +9.4 ps
cclk skew, SS / FF             30.6 / 21.9 ps       30.7 / 21.9 ps
cclk insertion, SS / FF        307.0 / 186.5 ps     307.1 / 186.5 ps
cclk sinks                     12,193               12,194
Lane window spread, SS         3.7 / 3.3 ps         3.7 / 3.3 ps
tclk insertion, SS             43.6 / 43.8 ps       43.6 / 43.8 ps
Clock slew at registers, TT    28.3 ps              28.4 ps
SLVT share                     5.9%                 5.9%
Static IR drop, VDD / VSS      1.76% / 1.40%        1.77% / 1.41%
Power, workload at TT          46.5 mW              47.1 mW
Placed cells                   51,097               51,097
Spare reach                    27.65 um (33 whole)  28.49 um (32 whole)
Nets rerouted by the change    144                  20
GDS layers changed             (spares stage)       M1, V1, M2, V2, M3, V3, M4
Throughput, workload           1061.2 Mpixel/s      1061.2 (1060.9 with LOSSLESS 1)
============================== ==================== ====================

The power and the IR drop come from the activity of the bench's workload run, which in
release 1.3 goes on for a second window with LOSSLESS set, so they are not a like-for-like
comparison of the two layouts.

Own checks and hand-off
-----------------------

::

  PASS cclk skew        30.7 ps, within 80 ps (12194 sinks, 8 SRAMs, 0 falling-edge flops)
  PASS cclk insertion  307.1 ps, at most 350 ps
  PASS cclk skew        21.9 ps, within 80 ps (12194 sinks, 8 SRAMs, 0 falling-edge flops)
  PASS cclk insertion  186.5 ps, at most 350 ps
  PASS spares used: 8 cells in use, 8 named by the change
  PASS spares reach: 28.49 um at most from a release cell to a whole group, at most 30.0 (cell at 202.85 2.29, nearest group g10)
  spares: g28 has 1 cells in use (g28_and2_0), still whole
  spares: g32 has 7 cells in use (g32_and2_0, g32_ao22_0, g32_buf_0, g32_inv_0, g32_inv_1, g32_oa21_0, g32_sdf_0), no longer whole
  PASS scan shift: 8 chains flushed in build/eco2/6_final.v
  checks: all 8 passed
  spares bad inputs: PASS, all 4 damaged copies failed on their item
  handoff: 14 views in build/eco2/handoff
  handoff sdc voghera_enc_func.sdc: PASS, 1291 figures at SS, TT, FF within 0.5 ps of the block's run
  tile port window: PASS
  FAIL SS stream_data[60] min: 5.2 ps better in context (148.4 ps at block level, 153.6 ps in context)
  handoff context SS: FAIL, 1 items
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's

The spare check's new item, ``used``, failed on a copy of release 1.3's DEF with the output
of g28's AND2 taken off its net, as it must.

The one miss. The context check holds each port slack of the SS and FF timing models, in a
wrapper, to the sign-off's block-level run within 5 ps. At SS, ``stream_data[60]``'s hold
reads 153.6 ps in context against 148.4 ps at block level, 5.2 ps apart. The model's figure
is that of release 1.2 to 0.001 ps, and so are the clock arrivals at the port's register.
The block-level figure moved by 0.87 ps because the LOSSLESS flop, one more cclk sink, moved
the mean cclk arrival by 0.01 ps, and the sign-off's helper now times the stream budgets from
``u_image_coder.u_transpose_buffer.g_half[0].g_row[6].bank[10]`` in place of
``u_classifier_0.line_q[12][7]`` (its effective SDC of each release). Release 1.2 passed the
same port at 4.3 ps. The item stands in ``signoff/pending`` with its figure. The stream
outputs' hold in the SS model can therefore read up to 5.2 ps better than the block's own.

LEF and pin order: the pin order is byte for byte release 1.2's. The LEF holds the same 226
pins with the same shapes, but its PIN statements come in another order, with VDD and VSS
first, since release 1.3's database was read from DEF.

DRC
---

A draw's windows do not depend on the layout, so the windows that hold a used spare cell or a
changed wire were listed from the DEF (21 windows: 19.0, 20.0 to 20.2, 21.0 to 21.2, 22.0,
23.0 to 23.5, 24.5, 25.5, 26.5, 27.4, 27.5, 28.4 and 28.5), and the draws of release 1.2's
record that cover them were chosen: the whole run's default draw and seeds 3, 19, 41, 8 and
50, each run as ``signoff run signoff/voghera_enc_eco2.toml --only drc --seed N -j 3`` with
its own ``--out`` (``build/eco2/drc_seed_N``), two at a time beside the whole run. Each
passed its three items with no marker in the judged rules; the 46,480 to 49,717 markers of
each draw lie in the 14 to 16 rules that stock blocks break too. ``flow/drc_windows.py
--die 321.84 66.96 --grid 33 7`` on the six runs' drc folders found each draw's 47 windows to
be those of release 1.2's record, and together they judged 156 of the 231 windows, all 21
that hold the change among them. The other 75 windows were not checked on release 1.3. They
hold none of its cells or wires, so their layout is release 1.2's; 48 of them were judged
clean on release 1.2, and the other 27 are those that no probed draw reaches
(runs/spares.rst).

STA-1122
--------

The timer's STA-1122 on the RVT XOR2 and XNOR2 cells was looked into (tools/back_end.rst,
Timing checks). No arc goes untimed at FF. In the flow's two-corner sessions the FF corner
lacks one unconditional arc of those cells, so its hold view through them was up to 8.7 ps
optimistic on release 1.2; sign-off and the project's own FF checks time every arc. The worst
FF hold through any of these cells is 36.1 ps, and the block's worst FF hold passes through
none.

Not done: the layout of releases 1.0 to 1.3 is not rebuilt with the missing arc restored, since
that changes every stage after placement.
