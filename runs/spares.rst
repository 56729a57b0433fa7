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

DRC over the whole die
----------------------

Each sign-off run judges the kit's deck on a draw of 47 of the die's 231 windows (33 columns
by 7 rows of 9.75 x 9.57 um), and ``--seed`` picks another draw. On the working build of
release 1.2, the whole run above judged the default draw, and 17 runs of ``signoff run
signoff/voghera_enc_spares.toml --only drc --seed N -j 4``, each with its own ``--out``
(``build/spares/drc_seed_N``), two at a time and 15 to 20 minutes each, judged seeds 59, 40,
24, 49, 41, 52, 19, 3, 17, 32, 12, 11, 8, 6, 55, 50 and 48. Every one passed its three items,
with no marker in the judged rules; the 46,126 to 50,407 markers of each draw lie in the 14 to
16 rules that stock blocks break too, which the command does not judge.

The seeds were chosen from a probe of the window sets of 54 draws (the default, seeds 1 to 32,
40 to 59 and 101): each draw was started on an earlier build of the same layout (the same
DEF, md5 ``7d952619...``), the window GDS files that it wrote were read, and the draw was
stopped before judging. A draw's windows do not depend on the layout: seed 101 drew the same
windows on releases 1.0 and 1.1. The seeds above are a greedy cover of the union of those 54
sets, in that order.

``flow/drc_windows.py --die 321.84 66.96 --grid 33 7`` names each judged window column.row
from the die's south-west corner, by the median centre of its small M1 shapes in the window
GDS that the run leaves in its drc folder. The windows of each draw, with the number each
added and the running count::

  default  +47  47  0.4 1.2 4.6 5.3 7.6 8.2 9.0 9.1 9.2 10.3 10.4 11.2 12.0 12.5 13.1 13.3 13.6 14.3 15.4 15.5 16.5 17.3 17.5 18.3 18.6 19.0 19.2 20.1 21.0 21.1 21.5 22.0 22.1 24.6 25.5 25.6 26.5 27.4 27.6 28.3 28.4 28.5 28.6 29.3 29.5 31.2 32.2
       59  +41  88  0.3 1.3 1.4 3.6 4.1 4.4 4.5 6.3 7.0 7.5 8.0 8.5 9.4 9.5 10.1 10.2 11.4 12.2 12.3 13.3 14.2 14.5 15.1 15.3 16.4 18.0 18.2 18.4 18.6 19.5 20.3 22.1 22.2 23.5 24.5 25.6 27.6 28.0 28.2 28.5 29.1 29.6 30.5 30.6 31.3 31.4 31.5
       40  +29 117  2.3 3.3 4.2 4.3 4.5 5.3 6.3 7.1 7.2 8.1 9.0 9.2 10.5 11.1 11.3 12.3 12.5 15.2 15.3 15.6 16.3 17.4 18.0 18.1 18.3 18.6 19.5 19.6 20.1 20.3 20.4 20.5 22.0 22.3 24.4 25.2 26.2 26.3 28.1 28.4 29.2 29.3 29.4 30.4 32.2 32.3 32.5
       24  +23 140  1.1 2.3 5.3 6.1 6.5 7.2 7.3 8.0 8.4 8.5 8.6 9.3 9.5 10.1 10.3 11.0 11.3 11.6 12.6 13.2 14.1 14.3 14.4 15.4 15.5 16.0 18.5 18.6 19.4 20.1 20.3 21.1 21.4 22.1 22.3 23.4 25.0 25.3 25.5 25.6 26.3 26.6 27.5 28.6 29.2 30.6 32.4
       49  +16 156  3.2 4.0 4.4 5.2 5.3 5.4 8.0 9.1 9.2 9.4 9.5 9.6 10.0 10.2 10.4 11.0 11.3 12.4 13.3 14.0 14.2 14.3 15.1 15.2 15.4 16.2 17.1 17.4 19.5 20.1 21.0 21.1 21.2 21.5 21.6 22.2 24.6 25.1 25.3 26.1 28.3 28.4 29.0 29.1 29.6 32.1 32.4
       41  +11 167  0.4 2.3 4.2 4.4 4.5 6.4 7.1 7.2 7.3 7.5 8.1 8.2 8.3 9.3 10.3 11.2 12.0 12.3 13.1 13.2 13.4 15.1 15.3 16.1 16.2 17.2 17.4 17.5 18.0 18.3 18.4 20.6 21.1 21.2 21.3 21.5 22.1 22.3 22.5 23.3 25.2 25.4 26.4 29.5 31.4 31.5 32.2
       52  +8  175  1.0 1.1 1.3 4.0 5.3 5.4 8.1 9.0 9.3 10.3 10.4 11.1 12.1 12.4 12.5 13.3 13.4 13.5 14.3 14.4 14.5 16.4 16.6 17.2 17.4 17.6 18.1 18.4 19.1 19.2 20.3 21.2 21.6 22.3 24.6 25.2 25.5 25.6 26.0 26.3 28.0 28.2 28.5 29.6 31.2 31.6 32.3
       19  +7  182  0.1 0.2 0.4 1.3 1.6 2.2 3.4 4.4 4.5 5.3 6.1 7.1 8.2 8.5 9.4 9.5 10.0 11.5 11.6 12.3 13.2 13.4 14.3 15.3 15.4 17.1 17.3 17.4 17.5 18.6 19.2 20.2 20.5 21.2 21.4 21.5 21.6 24.6 25.5 26.0 26.2 26.4 26.6 27.5 28.1 28.6 31.5
        3  +6  188  0.5 3.0 4.4 6.4 7.3 8.0 8.4 8.6 9.0 9.1 9.2 9.5 10.3 10.6 11.1 11.2 12.4 12.5 14.1 14.5 16.4 17.1 17.3 17.6 18.5 19.1 19.2 19.5 20.4 20.6 22.3 22.4 23.1 23.2 23.4 23.5 24.5 24.6 26.1 26.4 26.5 27.6 28.1 28.6 29.4 30.5 32.3
       17  +4  192  1.2 1.3 2.4 3.2 4.0 4.5 5.3 6.3 7.4 8.3 9.2 10.0 10.2 10.3 10.4 10.5 11.3 12.0 13.2 13.3 13.4 14.2 14.6 16.1 16.2 16.5 17.2 17.5 18.4 18.5 19.2 19.3 19.4 19.5 20.3 20.4 20.5 20.6 21.4 23.5 25.0 25.4 26.3 26.5 29.2 31.4 32.2
       32  +3  195  1.4 1.5 3.1 4.1 4.3 5.3 6.2 7.1 7.3 7.5 8.0 8.2 8.4 10.1 10.2 11.0 11.4 12.1 12.3 12.5 13.1 14.1 14.2 16.2 16.5 17.1 17.2 17.5 17.6 18.4 18.5 19.4 19.5 21.1 21.4 22.1 24.5 25.4 26.3 27.5 28.0 28.1 28.5 29.3 29.6 30.6 32.3
       12  +2  197  0.2 1.3 4.0 4.2 5.4 6.3 7.2 7.4 7.6 8.2 9.1 10.2 11.0 12.1 12.5 13.2 13.3 13.6 14.2 14.3 14.4 14.5 15.4 15.6 17.5 18.4 18.6 19.4 20.4 21.3 21.6 22.1 22.2 22.6 24.5 25.4 25.5 25.6 26.4 28.1 28.3 29.0 29.2 29.4 29.6 32.0 32.4
       11  +2  199  0.4 1.2 1.5 4.0 4.3 5.2 7.2 7.3 7.5 8.2 8.3 9.1 9.5 11.6 12.3 13.2 13.3 14.5 15.0 15.4 17.0 17.2 17.4 17.5 18.0 18.1 18.3 18.4 19.1 19.2 20.3 20.6 21.0 21.1 21.4 21.5 22.1 22.2 22.4 23.4 25.4 28.2 28.5 28.6 30.5 32.3 32.5
        8  +1  200  0.3 0.5 1.5 2.2 2.4 4.2 4.3 7.2 8.3 8.5 8.6 11.2 11.4 12.2 13.3 13.4 14.1 15.3 15.6 16.0 16.1 16.2 16.3 16.4 16.5 17.1 17.6 18.5 18.6 19.6 20.0 20.1 21.2 21.4 22.0 22.2 22.3 23.2 23.5 24.4 28.3 28.5 28.6 30.5 30.6 31.5 32.2
        6  +1  201  0.4 1.3 1.4 3.3 3.5 4.2 4.3 5.3 6.2 6.4 8.0 8.1 8.5 9.0 9.1 9.3 9.5 10.1 11.2 12.0 12.1 12.2 13.1 13.2 13.3 15.3 17.4 18.5 18.6 20.2 20.4 20.5 21.1 22.1 23.4 24.5 25.1 26.3 26.4 28.1 29.0 29.6 30.4 30.5 31.4 32.2 32.3
       55  +1  202  0.0 0.4 1.3 3.1 4.1 4.4 4.6 6.3 6.4 7.4 8.4 8.5 9.1 9.3 9.4 10.1 10.3 11.1 11.2 11.3 12.1 12.4 13.1 13.5 14.3 15.4 16.6 17.4 18.1 18.4 19.4 20.3 20.4 20.6 21.1 22.2 22.4 23.4 25.5 25.6 26.4 28.0 29.5 29.6 31.3 31.5 32.4
       50  +1  203  0.4 0.5 1.2 1.4 1.6 3.2 4.4 7.1 7.5 8.0 8.1 9.2 9.4 9.5 9.6 10.5 11.3 11.4 12.2 12.4 13.1 14.1 14.4 15.2 16.2 17.1 17.4 18.1 18.4 18.5 20.4 20.5 21.0 22.1 23.0 24.6 25.2 25.3 25.4 25.6 26.3 28.1 28.4 28.6 29.5 32.3 32.4
       48  +1  204  1.2 4.4 4.5 5.3 5.4 6.3 7.2 8.3 9.1 9.2 9.3 10.5 12.2 12.3 13.1 15.3 16.1 16.2 16.4 16.5 17.1 17.4 18.4 18.5 19.2 19.4 19.5 20.1 20.2 20.3 20.4 21.0 21.3 21.6 22.0 22.1 25.4 25.5 25.6 28.3 29.1 29.5 30.5 30.6 31.4 31.5 32.6

Together the 18 draws judged 204 of the 231 windows. The other 27 were drawn by none of the
54 probed seeds, and were not checked:

  0.6 2.0 2.1 2.5 2.6 5.0 5.1 5.5 5.6 6.0 6.6 13.0 23.6 24.0 24.1 24.2 24.3 27.0 27.1 27.2
  27.3 30.0 30.1 30.2 30.3 31.0 31.1

Most of them lie over the SRAM macros and their halos. The spare groups stand in 53 windows, and 52 of them
were judged; group g14, at (309.8, 17.8) um, lies in window 31.1, which no draw reached.
