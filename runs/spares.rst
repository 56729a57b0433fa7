Spare cells (release 1.2)
=========================

Release 1.2 adds groups of spare cells to the routed database of release 1.1, before fill, so
that a change after the chip's base masks are made can be wired in metal alone. The set, its
spread and its ties are derived in the specification (Floorplan, Spare cells). The RTL, the
design file, the bench and the netlist are release 1.1's.

What the stage does
-------------------

``make spares`` runs these steps, each with a stamp of its inputs as the flow's stages have:

1. ``flow/spare_plan.py`` reads release 1.1's routed DEF before fill
   (``build/eco1/5_5_repair.def``) and the LEF files. It marks taken every site that a cell of
   any kind holds, and every site in a keep-out: the macros' halos (rows cut) and pin channels
   (the soft blockages), the lane capture column (the placement regions) and a 2.16 um strip
   along the core's edges. It sets out the grid of 2 rows by 16 columns, moves each point in a
   keep-out to the nearest place 3 um clear of it, drops a moved point that lands within half
   a pitch of a group already placed (one point, where two landed in the staging SRAMs'
   channel), and packs each group's 21 cells, widest first, onto the free sites nearest its
   centre. It then adds a group at the release cell farthest from every whole group, while
   that distance is over 28 um (the 30 um bound less 2 um for the legalizer): two groups, at
   (57.8, 33.3) between the tile buffers' columns and at (202.9, 7.4) by the AHB pins.
2. ``flow/spares.tcl`` on ``build/eco1/5_5_repair.odb`` creates the cells on their planned
   sites, ties their inputs and the spare flops' clock pins, locks every release cell, runs
   the legalizer (which must leave every spare cell where the plan put it, or the stage
   stops), routes the 99 tie nets incrementally and reports cells added, removed, moved and
   resized. ``flow/rerouted_nets.py`` then compares the nets of the DEFs before and after the
   stage and counts the nets rerouted: the new tie nets and the release nets whose wiring
   changed.
3. The release's fill and report stage (``flow/final.tcl``), and the GDS merge.

::

  spare plan: 16 columns x 2 rows, 33 groups of 21 cells, largest distance to a whole group 27.65 um (plan 28.00)
  spares: 693 cells added, 0 removed, 0 moved, 0 resized, 99 tie nets routed
  spares: 0 router markers, 0 wiring faults
  spares: 144 nets rerouted, 99 new and 45 of the start's, 0 removed
  constraints: the only unclocked register pins are the spare flops' tied clock pins
  setup wns 15.4 ps, tns 0.0 ps
  hold wns 12.9 ps, tns 0.0 ps

The plan takes about 6 s and the two layout stages about 70 s on eight threads. Two builds
from an empty build folder at eight threads gave the same final DEF byte for byte (md5
``7d952619...``), and a third rebuild of the stage alone, after the count of rerouted nets
was added to it, left that DEF, the netlist and the GDS unchanged. The groups'
places and spans are in ``build/spares/reports/spare_plan.rpt``, and the picture
``voghera_enc_spares.png`` beside this record shows them on the floorplan (``make
picture-spares``).

.. image:: voghera_enc_spares.png

What failed on the way
----------------------

- The first plan chose the column count that needed the fewest groups in all. It chose 6
  columns and added 21 groups where cells were out of reach, which is no grid, and it took
  20 minutes, since each member's place was searched site by site. The column count is now
  set from the bound (the specification's derivation), and free runs of sites are found by
  their edges (6 s).
- Two grid points moved out of the staging SRAMs into the same 12 um channel, 2 um apart.
  A moved point is now dropped where it lands within half a pitch of a group.
- The first stage named each tie net after its tie cell. The netlist then had a cell and a
  net of one name, which the sign-off's netlist reader refused; tie nets now end in ``_net``.
- The first full build joined each spare flop's clock pin to its nearest cclk leaf buffer,
  so that a later change would add no clock sink. The sign-off run on that layout
  (``build/spares/signoff`` of the first build, not kept) passed every check but ``record``:
  setup +22.6 ps, hold +9.4 ps, clock slew at TT 29.1 ps (28.2 in release 1.1), power
  46.64 mW. But a net that gains a pin is routed again whole, so 36 cclk leaf nets were
  rerouted, one to twice its length, and 179 nets in all. The stream outputs' slack at block
  level moved by up to 7 ps, and the hand-off context check failed at SS: the timing model's
  hold arcs on eight stream outputs (``stream_data[48]``, ``[60]``, ``[61]``,
  ``stream_sideband[0]``, ``[2]``, ``[3]``, ``[7]``, ``stream_valid``) were 5.1 to 6.5 ps more
  optimistic than the block, against 5 ps allowed (0.0 to 4.3 ps in release 1.1). The clock
  pins are now tied low: the tree keeps its cells, places and sinks, and of its nets only
  three gated leaf nets had their wires moved aside by the router.
- With the clock pins tied, the final stage's constraint check stopped on 66 unclocked
  register pins. It now allows unclocked pins that are a spare flop's clock pin, and only
  those; fed a report with one other unclocked pin, with an unconstrained endpoint that the
  design reads, or with another kind of warning, it stops. The sign-off command's clocks and
  constrained checks passed on that layout without any entry (``--only
  constrained,clocks,sdc,exceptions,electrical,structure``).

Size of the change
------------------

The goals of ``signoff/voghera_enc_spares.toml`` bound the change at what this stage must
do and no more:

- cells added, at most 693: 33 groups of 18 spare cells and 3 tie cells;
- cells moved and resized, 0: every release cell is locked;
- nets rerouted, at most 144: the 99 tie nets (three a group) and the 45 release nets whose
  wires the router moved aside where the tie nets cross or meet them. Of those 45, three are
  gated cclk leaf nets (``clknet_leaf_1__13389_``, ``clknet_leaf_1__13401_``,
  ``clknet_leaf_8__13392_``); the tree keeps its cells, places and sinks, and the frozen
  check's clock tree item passed. The stage builds byte for byte at a fixed thread count, so
  the bound is this layout's own figure, and any further disturbance fails the goal.

The sign-off's frozen check counted the same 144 (``--only frozen``, 170 s, on the working
build).

Sign-off on the working build
-----------------------------

``signoff run signoff/voghera_enc_spares.toml -j 6 --record --out build/spares/signoff`` on
the working build of this layout (commit a92591d's configuration) took 35 minutes and wrote
the 14 rows of ``voghera_enc_spares`` in ``runs/signoff.csv``::

  PASS  frozen       8 of 8 items passed, 332 s
  PASS  equiv        6 of 6 items passed, 406 s
  PASS  slack        45 of 45 items passed, 1118 s
  PASS  rtl          7 of 7 items passed, 1864 s
  PASS  drc          3 of 3 items passed, 1899 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2061 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS voghera_enc_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  cells_added: 693 (at most 693)
  nets_rerouted: 144 (at most 144)
  setup/func/SS: 0.022124 ns, u_image_coder.u_color_convert.input_pixel[3] to ...sample_luma[6]
  drop/VDD: 1.76 % (at most 2); drop/VSS: 1.4039 % (at most 2)
  slew/func/TT: 28.274 ps (at most 60), u_reg_file.counter_q[3][28]/CLK
  placed_cells 51097, utilisation 62.0 %, cell_area 8590.1 um2, wire 284,098 um

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures come from its release run (runs/release_1_1.rst); release 1.2's from the
run above, and from ``make checks-spares`` with that run's SS and FF parasitics, the hand-off
views of ``make handoff-spares`` and their context and skew checks, all on the same working
build.

=============================================== ====================== ======================
Figure                                          Release 1.1            Release 1.2
=============================================== ====================== ======================
Setup slack, worst mode and corner              +22.2 ps               +22.1 ps
Hold slack, worst mode and corner               +9.4 ps (shift, FF)    +9.4 ps (shift, FF)
cclk skew, SS / FF                              30.6 / 21.9 ps         30.6 / 21.9 ps
cclk insertion, SS / FF                         307.0 / 186.5 ps       307.0 / 186.5 ps
cclk sinks (flops and SRAMs)                    12,193                 12,193
Lane window spread, SS (lane 0 / lane 1)        3.7 / 3.3 ps           3.7 / 3.3 ps
tclk insertion to capture flops, SS             43.6 / 43.8 ps         43.6 / 43.8 ps
Clock slew at registers, TT                     28.2 ps                28.3 ps
SLVT share                                      5.9%                   5.9%
Utilization, core (after placement)             61.6%                  62.0%
Static IR drop, VDD / VSS                       1.76% / 1.40%          1.76% / 1.40%
Power, workload at TT                           46.51 mW               46.51 mW
Placed cells                                    50,404                 51,097
Cell area                                       8,513.6 um2            8,590.1 um2
Wire length                                     283,462 um             284,098 um
Largest distance to a whole spare group         n/a                    27.65 um (bound 30)
=============================================== ====================== ======================

The spare cells' outputs are open and their inputs constant, so they switch nothing in the
workload, and their leakage does not show at the run's resolution. The lane figures come
from the own check with the sign-off's parasitics; the hand-off skew script, which reads the
hand-off extraction, gives 43.8 and 44.1 ps of insertion in block and chip runs alike.

Own and hand-off checks on release 1.2::

  PASS lane 0 insertion   43.6 ps, at most 120 ps
  PASS lane 0 spread       3.7 ps, within 60 ps
  PASS lane 1 insertion   43.8 ps, at most 120 ps
  PASS lane 1 spread       3.3 ps, within 60 ps
  PASS cclk skew        30.6 ps, within 80 ps (12193 sinks, 8 SRAMs, 0 falling-edge flops)
  PASS cclk insertion  307.0 ps, at most 350 ps
  PASS cclk skew        21.9 ps, within 80 ps (FF)
  PASS cclk insertion  186.5 ps, at most 350 ps (FF)
  PASS slvt share 5.9%, at most 25% (2995 SLVT, 3863 LVT, 44239 RVT of 51097 placed cells)
  PASS utilization core    62.0%, from 52% at the floorplan, at most 65%
  scan shift: 66 spare flops named spare_* are in no chain and are left out
  PASS scan shift: 8 chains flushed in build/spares/6_final.v
  spares: 33 groups, 33 whole, 693 spare and tie cells, 50404 release cells in build/spares/6_final.def
  PASS spares reach: 27.65 um at most from a release cell to a whole group, at most 30.0 (cell at 120.34 3.11, nearest group g05)
  PASS spares complete: 0 faults
  PASS spares tied: 0 faults
  checks: all 8 passed
  spares bad inputs: group_removed failed as it must: FAIL spares reach: 45.17 um at most ...
  spares bad inputs: cell_removed failed as it must: FAIL spares complete: 1 faults, such as g07 lacks 1 XOR2x2_ASAP7_75t_R
  spares bad inputs: input_untied failed as it must: FAIL spares tied: 1 faults, such as spare_g03_nand2_0/A unconnected
  handoff: 14 views in build/spares/handoff
  handoff sdc voghera_enc_func.sdc: PASS, 1291 figures at SS, TT, FF within 0.5 ps of the block's run
  handoff sdc voghera_enc_shift.sdc: PASS, 1378 figures at SS, TT, FF within 0.5 ps of the block's run
  PASS SS lane 1 window margin  238.8 ps, setup + hold 161.2 ps within 400 ps (tile1_data[0], falling edge)
  handoff context SS: PASS
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
