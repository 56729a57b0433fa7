ECO 1: dropped-tile counters (release 1.1)
===========================================

Release 1.1 adds DROPPED_TILES0 and DROPPED_TILES1 (interface, Dropped tiles) as a functional
ECO on the routed database of release 1.0. The RTL and bench change is
``eco/voghera_enc_eco1.patch``, which make applies to a copy of the sources in
``build/eco1/src``. The release's own sources and scripts are unchanged, and ``make gds`` still
builds its database.

What the ECO does
-----------------

``make eco1`` runs these stages, each with a stamp of its inputs as the flow's stages have:

1. Synthesis of the patched copy with the release's script and settings: 42,110 cells against
   41,754, and 12,945 registers against 12,877.
2. ``flow/eco_cones.py`` compares the two netlists root by root (every register input, macro
   input and output port). Both netlists are simulated on the same 65,536 random values of the
   leaves (registers by name, ports, macro outputs), and a root whose values differ has
   changed. A structural comparison had flagged 4,588 roots, because synthesis of the changed
   RTL rebuilt unrelated cones into equal but different gates. The simulation finds exactly the
   32 inputs of ``u_reg_file.read_data_q`` and the 68 new registers (the two 32-bit counters and
   the two 2-bit drop counts of the buffer manager). Their cones are 543 gates. The sign-off's
   equivalence check proves the result, so a root missed by the simulation would fail there.
3. ``flow/eco_functional.tcl`` on ``build/flow/5_3_eco.odb``, the release's routed database
   before fill: the cones are created and joined to the layout by register, port and cell
   name; the 32 read-data inputs move to the new cones and the 227 gates of the old cones,
   which then drive nothing, are removed. New cells start at the mean place of what they
   connect to and are legalized with every release cell locked. Each new flop takes the
   nearest cclk leaf buffer that drives ungated flops (12 buffers, at most 4.7 um away) and is
   stitched into cclk chain 3 just ahead of its nearest rising-edge flop. Slew and setup of the
   new logic are then repaired on the placement, with every release cell marked dont_touch, and
   the changed nets are routed incrementally.
4. ``flow/eco_repair.tcl`` extracts the routed wires and repairs only what misses, sizing only
   the ECO's cells and putting every release cell back in its place. Nothing missed.
5. The release's fill and report stage, and the GDS merge.

::

  eco cones: 32 roots changed, 68 new, 68 registers and 543 gates to add
  eco: 639 cells added, 227 removed, 0 resized, 1057 nets rerouted
  eco: 0 router markers, 0 wiring faults
  eco repair: routed setup 15.5 ps, hold 12.9 ps
  eco repair: nothing misses, the database is passed on unchanged

The stages take about 2 minutes on 8 threads. The final DEF was the same byte for byte in two
builds (md5 ``2966c238...``).

What failed on the way
----------------------

- The first counter was a plain 32-bit adder. Synthesis made it a ripple chain of about 20
  gates, which missed setup by 112.8 ps on the routed layout, and sizing the new cells alone
  reached -24.4 ps. The patch now increments each upper byte from the register alone and
  takes it when its carry is set (the low byte's carry and the lower bytes all ones), which
  gave +4.1 ps routed. A version that also wrote the low byte's carry out by hand came out of
  synthesis slower (-98.5 ps routed), so it was not kept.
- The repair of the routed layout first moved 9, then 15 release cells by one site, as the
  sizer made room for larger new cells, and ``repair_design`` on the placement resized three
  release buffers and moved 7 cells. Release cells are now dont_touch during every repair, are
  put back at their places and locked before each legalization, and a moved release cell
  stops the repair stage.
- The new logic met setup on the placement estimate (+9.7 ps) but missed on the routes until
  setup was repaired on the placement with the flow's 5 ps margin. Routed setup is now +15.5 ps
  and nothing is left to the routed repair.
- Register names in the database escape their brackets, so the first edit found no register
  by name and stopped.

Tests of the patch
------------------

The patched bench keeps a scoreboard of sure and possible drops for each lane and checks both
counters in the lane, cclk and hclk reset runs, in the first cycle after each reset and again
once traffic has settled, and at the end of every run. The new register-file unit bench
covers a read in the cycle of an increment and the wrap. Eighteen damaged copies of the RTL
each failed a run or the unit bench.

The sign-off's mutants left one survivor in the new logic on the first two whole runs: the
sum of two drops of one head in the same cycle forced to zero (mutant 3). The bench then had
a sweep of lane resets after a back-to-back second header on lane 0 only, with resets and
headers on a grid that could meet a cclk edge; the mutant sat in lane 1's logic, and in the
mutated netlist the two drops of lane 0 fell in other cycles than in the RTL. The sweep now
runs on both lanes, puts the header at eight cclk phases between edges and asserts each reset
in the middle of three consecutive cycles. The mutants check then caught 29 of 30 (19 of 20
in control), with only survivors 21 and 109 of release 1.0 left
(``build/eco1/signoff/mutants_try2``). Coverage is 99.9% of lines and 99.8% of branches: the
two missed lines take a counter's carry into its upper bytes, which needs 256 drops of one
lane.

Size of the ECO
---------------

The goals of ``signoff/voghera_enc_eco1.toml`` bound the ECO at what it needs with room for
the repair: 700 added cells (543 cone gates and 68 registers are 611, and the repair added 28
more buffers), 1,600 rerouted nets (1,369 in the sign-off's count, which also holds the nets
that the router rewired around the edits) and no release cell moved or resized. The frozen
table keeps ports, pins, pin order, outline, placement and the clock tree, and names under
``except`` the 68 new registers (new sinks of the clock tree) and the 227 removed cells.
It is written from the stages' cell reports, and ``make eco1-frozen-check`` compares it with
a new build.

Sign-off
--------

The whole run of ``signoff/voghera_enc_eco1.toml`` on this layout (``build/eco1/signoff/full``)
passed every check but ``record``, which had no row for the ECO yet. The run with
``--record`` then wrote the ECO's rows into ``runs/signoff.csv``.

::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  goals        6 of 6 items passed
  figures: bench_mpixels_per_s=1061.2 synth_cells=42110 die_area_um2=21550 core_area_um2=19889
    cell_area_um2=8513.6 wire_length_um=2.8346e+05 power_mw=46.516 period_ns=0.9009
    setup_slack_ns=0.0222 hold_slack_ns=0.009361

The project's own checks (``make checks-eco1`` with that run's SPEF files) passed all seven,
and the hand-off views of the ECO's layout passed their checks, the context check with the
reset inputs judged, against the same run.

======================================= ================== ==================
Figure                                  Release 1.0        Release 1.1 (ECO)
======================================= ================== ==================
Setup slack, every mode and corner      +22.2 ps           +22.2 ps
Hold slack, every mode and corner       +9.4 ps            +9.4 ps
cclk skew, SS / FF                      30.7 / 22.0 ps     30.6 / 21.9 ps
cclk insertion, SS / FF                 307.0 / 186.5 ps   307.0 / 186.5 ps
Static IR drop, VDD / VSS               1.76 / 1.40 %      1.76 / 1.40 %
Power, workload at TT                   46.40 mW           46.52 mW
Cells, synthesized / placed             41,754 / 49,992    42,110 / 50,404
Cell area                               8,457.7 um2        8,513.6 um2
Wire length                             278,132 um         283,462 um
Placed utilization                      61.3 %             61.6 %
SLVT share                              6.0 %              5.9 %
Cells added / removed / resized / moved n/a                639 / 227 / 0 / 0
Nets rerouted                           n/a                1,369
======================================= ================== ==================

The worst setup and hold paths of the sign-off run are the release's own. In the flow's final
report the worst cclk path is +15.5 ps in ``u_image_coder.u_quantizer``, and the read-data
cones, which the bridge payload's 0.9 ns bound times, have +110.2 ps at
``u_reg_file.read_data_q[30]``.

DRC beyond one draw
~~~~~~~~~~~~~~~~~~~

The ECO's cells lie in x 185 to 219 um and y 5 to 36 um, the 16 windows of columns 19 to 22
and rows 0 to 3 of the deck's 33 by 7 grid (record ``drc_draws``). Four more draws on the
ECO's layout (``--only drc --seed`` 101, 202, 303 and 404, each in a run of its own, 8 to
10 minutes each) all passed with no marker in the judged rules. With the default draw they
judged 143 of the die's 231 windows and 14 of those 16, all but 19.1 and 21.3.

Not checked: the routed repair stage's own path, since nothing missed and it passed the
database on; the hand-off's TT model in context, as for release 1.0.
