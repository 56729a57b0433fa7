Release 2.1: the 1.25 GHz grade
===============================

Release 2.1 is one layout signed off twice: as level ``voghera_enc`` with cclk at 1.11 GHz
(0.9009 ns) and as level ``voghera_enc_1250`` with cclk at 1.25 GHz (0.8 ns, 16 ps of setup
uncertainty, crossings bounded by 0.8 ns). The functional constraints take the grade from
``CCLK_GRADE``, the 1.25 GHz level's design file ``design_1250.json`` is written from
``design.json`` by ``flow/grade_design.py``, and the flow implements the block at 1.25 GHz.
``checks/endpoints_by_unit.py`` gives the tables of endpoints by unit from a sign-off run's
timing table.

Release 2.0's layout at 1.25 GHz
--------------------------------

Release 2.0's routed layout (DEF ``59bfff9d...``, GDS ``e82983cb...``, rebuilt from 3a54063)
was timed against the 1.25 GHz level::

  signoff run signoff/voghera_enc_1250.toml --only slack,power,goals -j 6 --out build/signoff/before_1250

  FAIL  slack        44 of 45 items passed, 292 s
        fail setup/func/SS: -0.074754 ns (at least 0), u_image_coder.u_quantizer.g_lane[0].magnitude[1]$_DFFE_PP_/QN
        to u_image_coder.u_quantizer.g_lane[0].scaled[11]$_DFFE_PP_/D; 196 of 26951 endpoints miss, by 5.739 ns in all
  PASS  power        6 of 6 items passed, 481 s
        note: activity is counted from 0 to 31554.4 ns of the run's 31554.4
  figures: power_mw=23.764 period_ns=0.8 setup_slack_ns=-0.074754 hold_slack_ns=0.011682 cell_power_mw=10.088

The ``goals`` check stopped on the figures that a partial run does not make (throughput and
die area). Setup at TT and FF passed (+70.5 and +125.5 ps), and so did hold everywhere. The
failing endpoints at func SS:

================================= ========= ========== =========== ======================================
Unit                              Endpoints Worst (ps) Missed (ns) Cause
================================= ========= ========== =========== ======================================
``u_image_coder.u_quantizer``     10        -74.8      0.476       reciprocal scaling in one cycle
``u_image_coder.u_dct_row``       42        -74.1      1.588       one-cycle constant products
``u_classifier_1``                2         -71.3      0.141       stage registers from the tile writer
``u_classifier_0``                2         -71.1      0.134       stage registers from the tile writer
``u_image_coder.u_color_convert`` 13        -70.7      0.463       colour conversion products
``u_image_coder.u_dct_column``    49        -68.4      1.648       one-cycle constant products
``u_reg_file``                    6         -59.8      0.175       32-bit event counters
``u_stream_out``                  65        -48.8      1.023       ``stream_ready`` to the skid's enables
``u_tile_reader``                 2         -25.9      0.050       buffer manager state to the read start
clock-gate enables                5         -24.1      0.040       ``stream_ready`` to the skid's gates
================================= ========= ========== =========== ======================================

The 1.11 GHz layout was never repaired for 0.8 ns, so this table shows where the RTL is long,
not what a layout at 1.25 GHz gives.

Release 2.1 layout at both grades (not signed off)
--------------------------------------------------

Commit de5b137, layout built at 1.25 GHz (final DEF ``9a91e1bd...``, GDS ``ada1eb12...``), whole
runs of both levels on the same build (``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``; the record was not written, since neither run passed)::

  FAIL  clocks       27 of 28 items passed
        fail port_skew/func/SS/tclk0: 0.12781 ns (at most 0.125), u_lane_rx_0.capture_rise_q[9]$_DFF_P_/CLK at 0.03811, mean 0.1659; 36 of 36 port registers over
  SIGNOFF FAIL voghera_enc (not signed off): 27 passed; failed: clocks
  SIGNOFF FAIL voghera_enc_1250 (not signed off): 27 passed; failed: clocks

Every other check of both levels passed, equiv, rtl, bench, gatesim, mutants, coverage, drc,
lvs, ir, power and goals included.

===================================== ================ ================ =====================
Figure                                Release 2.1,     Release 2.1,     Release 2.0 at
                                      1.25 GHz level   1.11 GHz level   1.11 GHz (release run)
===================================== ================ ================ =====================
setup, func SS / TT / FF (ps)         +40.1 / +125.1   +114.4 / +126.6  +24.1 (SS)
                                      / +137.7         / +137.7
hold, func SS / TT / FF (ps)          +36.0 / +23.3    +36.0 / +23.3    +11.7
                                      / +12.6          / +12.6
shift mode setup SS (ns)              +1.934           +1.934           
cclk port skew SS (ps, limit)         11.3 (40)        11.3 (45)        
tclk0 / tclk1 port skew SS (ps)       127.8 / 108.5    127.8 / 108.5    
                                      (125)            (125)
power (mW), outside the macros        24.822, 11.146   23.963, 10.367   22.956, 9.362
IR drop VDD / VSS                     0.82% / 0.77%    0.79% / 0.71%    
synthesized cells                     42,016           42,016           
cell area (um2)                       8,972.6          8,972.6          
mutants caught                        27 of 30         28 of 30         
line / branch coverage                99.89% / 99.88%  99.89% / 99.88%  
===================================== ================ ================ =====================

Empty cells were not read from release 2.0's record for this table.

The failing item is lane 0's capture flops against the mean clock arrival of tclk0's
registers: the capture flops have a buffer of their own at the pin (38.1 ps at SS), and the
rest of lane 0's tree arrives later than lane 1's (mean 165.9 against 146.7 ps), so the spread
is 127.8 ps against 5% of the 2.5 ns period. At TT and FF it passes (97.6 and 80.4 ps). The
tree of the rest of each lane is built by the tree builder with the gated branches; lane 0's
came out 19 ps later than lane 1's in this layout, and release 2.0's layout passed the same
item. No fix has been run yet.

The starting utilization, a check of the project's own, also fails on this netlist: 53.2% of the
core before placement against the plan's 52% +-1 point, taps not counted; the image coder's
1,134 pipeline registers add 331 um2 of cells in the fixed outline. Synthesis with more effort
gave 53.0% and with area as the goal 53.1% (the netlists were not laid out).

After these runs the stream output went back to release 2.0's structure (commit 2ef19f8): the
project's equivalence check of the placed netlist (``make equiv``) ended undecided on the skid
of review R16 (no relation between the registers found, 770 s; with the four resets named and
held for two cycles, the 1,800 s budget ran out), and passes in about two minutes on the RTL
of a4c3b43, dea1e16 and e59c092, each run on its own placed netlist. The figures above are those
of de5b137; main's layout since then has had no whole sign-off run.

Main's layout after the stream output went back (commit 2ef19f8, final DEF ``4dbd8130...``,
GDS ``1364ec4f...``), timed against the 1.25 GHz level::

  signoff run signoff/voghera_enc_1250.toml -j 6 --only clocks,slack --out build/signoff/clocks_1250

  PASS  slack        45 of 45 items passed, 144 s
  PASS  clocks       28 of 28 items passed, 328 s
  figures: period_ns=0.8 setup_slack_ns=0.034483 hold_slack_ns=0.010474

tclk0's port skew at SS is 115.5 ps here (tclk1 80.6 ps), against 125 ps. The cause of the
spread is the same in both layouts: the flow's clock report puts lane 0's 42 clock gates at
136.7 to 142.5 ps at SS and lane 1's at 100.2 to 102.7 ps, while each lane's capture flops sit
near 39 ps on their own buffer, so lane 0's tree behind its gates sets the mean. The margin of
this layout is 9.5 ps; the tree of the rest of each lane is not yet bounded by the flow.

Whole run of main's layout at the 1.25 GHz level (commit 5a15870, RTL of 2ef19f8, same build
as above)::

  signoff run signoff/voghera_enc_1250.toml -j 8 --record --out build/signoff/full_1250

  PASS  clocks       28 of 28 items passed, 761 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=41916 ... cell_area_um2=8918.5 ... power_mw=24.896 period_ns=0.8
           setup_slack_ns=0.034483 hold_slack_ns=0.010474 ... cell_power_mw=11.224
  SIGNOFF PASS voghera_enc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR drop 0.75% (VDD) and 0.82% (VSS); mutants 27 of 30 caught, control mutants 20 of 20; power
24.896 mW, 11.224 mW outside the macros, against goals of 27 and 11.5 mW. The record's 16
figures of level ``voghera_enc_1250`` are in runs/signoff.csv.

Mutants that survived in that run, as the sign-off report names them: 3 (buffer manager,
``rtl/buffer_manager.sv`` line 592, bit 1 of the sum of the two lanes' drop bits stuck at 0, in
the dropped-tile count), 18 (quantizer, ``rtl/quantizer.sv`` line 262, ``low_carry[2]`` of lane 1
stuck at 1; the image coder's unit bench catches it, the locked bench does not) and 22
(``rtl/voghera_enc.sv`` line 289, ``buffer_read_select[0]`` inverted). Their causes were not
analysed in this run.

Whole run of the same layout at the 1.11 GHz level, right after it::

  signoff run signoff/voghera_enc.toml -j 8 --record --out build/signoff/full

  figures: ... synth_cells=41916 ... cell_area_um2=8918.5 ... power_mw=24.038 period_ns=0.9009
           setup_slack_ns=0.11839 hold_slack_ns=0.010474 ... cell_power_mw=10.445
  SIGNOFF PASS voghera_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR drop 0.71% (VDD) and 0.76% (VSS); mutants 28 of 30, control mutants 20 of 20; tclk0's port
skew 115.5 ps against 125 ps. The record's figures of level ``voghera_enc`` in runs/signoff.csv
are now this layout's. The project's own and hand-off checks were not run on this layout with
these runs' parasitics.

Lane trees
----------

The flow's clock report and the placement showed why lane 0's tree behind its gates was late.
Each lane's FIFO words, write pointer and 42 clock gates were placed towards their cclk readers,
lane 0's at x = 182 to 203 um and lane 1's at x = 98 to 116 um, while both tclk pins sit on the
west edge. The tree builder then ran lane 0's tree over 190 um of wire with four buffer levels
ahead of the gates, and lane 1's over about 105 um with three. The capture flops sit on their
own buffer at the pin in both lanes, so the longer tree set the mean arrival that the port skew
is measured from. The scan swap also dropped region membership when it replaced a flop, so the
capture column of the floorplan held its flops only by wirelength.

The fix is in the flow and treats both lanes alike (commit 97eef1e):

- the floorplan puts every other register and clock gate of a lane clock in a region of the
  west 38 um of its lane's half, behind the capture column; global placement honours it, and
  the regions are removed after it so that legalization and the tree builder are free
- the scan swap keeps a flop's region on its scan twin
- the clock stage stops when a lane's registers see their clock over more than 100 ps at SS;
  run on the earlier placement it stopped with ``tclk0 reaches its registers over 141.8 ps``
- each lane reset gets a third delay buffer, since shift removal at ``u_rst_tclk1`` missed by
  1.2 ps at FF once the synchronizers sat beside the pins

The FIFO words now travel east to their cclk readers under the one-period crossing bound. The
capture flops' insertion stays far inside the lane targets (at most 47.2 ps at SS, flow
report).

==================================== ================ ================== ==========
Figure                               Before (2ef19f8) After (97eef1e)    Limit
==================================== ================ ================== ==========
tclk0 port skew SS / TT / FF (ps)    115.5 / - / -    62.9 / 46.6 / 37.4 125
tclk1 port skew SS / TT / FF (ps)    80.6 / - / -     62.3 / 46.1 / 36.9 125
tclk0 gates at SS, flow (ps)         136.7 to 142.5   84.4 to 88.9
tclk1 gates at SS, flow (ps)         100.2 to 102.7   83.8 to 88.6
lane registers' spread SS, flow (ps) 131.7 / 92.6     75.1 / 74.6        100 (flow)
setup / hold, all modes (ps)         +34.5 / +10.5    +13.6 / +8.0       0
==================================== ================ ================== ==========

Before is the whole run of the 1.25 GHz level on main's layout above (TT and FF were not
noted from it); after is ``signoff run signoff/voghera_enc_1250.toml -j 8 --only clocks,slack
--out build/signoff/cs_1250b`` on the layout of 97eef1e. Its worst setup path runs from
``stream_ready`` to the stream port registers, whose slack moves with each placement (+31.4 ps
in the run before the third reset buffer).

Image coder stages at placement
-------------------------------

Commit a4c3b43 pipelined colour conversion, both transform passes and the quantizer, and took
the starting utilization to 53.0% (``make place THREADS=6`` then ``make check-utilization`` at
commit 7092b19), outside the plan's 52% +-1 point. Commits 7863c7f to ee8a725 keep a stage only
where the placed timing at 1.25 GHz needs it. The quantizer and colour conversion add their last
rows with a prefix adder in the stage that used to pick carry-select segments, the row pass forms
its folds from the samples without a butterfly stage, the even lanes and the Cr sum keep fewer
partial rows, the transform passes register each high segment's sum once, and no partial bit
that is zero for every input gets a register. Against commit a4c3b43 colour conversion, the row
pass and the quantizer are one cycle shorter each.

Worst setup slack at placement by unit, from the placed database timed with the flow's
placement estimate (``make place THREADS=6`` at each commit):

=================================== =============== =============== ===============
Figure                              Commit 7092b19  Commit 224f1e0  Commit ee8a725
=================================== =============== =============== ===============
``u_image_coder.u_color_convert``   +91.2 ps        +92.3 ps        +94.1 ps
``u_image_coder.u_dct_row``         +91.3 ps        +99.8 ps        +58.4 ps
``u_image_coder.u_dct_column``      +41.7 ps        +121.0 ps       +95.7 ps
``u_image_coder.u_quantizer``       +52.6 ps        +100.4 ps       +76.3 ps
``u_image_coder.u_huffman_coder``   +112.7 ps       +120.4 ps       +74.2 ps
design WNS (unit)                   +34.0 ps        +31.5 ps        +18.1 ps
                                    (classifier 1)  (stream output) (classifier 1)
synthesized cells                   41,924          41,380          41,373
registers                           14,085          13,698          13,638
starting utilization                53.0% (FAIL)    52.4% (52.36%)  52.3% (52.26%)
=================================== =============== =============== ===============

The placed netlists of commits 224f1e0 and ee8a725 passed ``make equiv``, and ``make function``
passed lock, design, bench, coverage and mutants at both. At commit ee8a725 ``make cts
THREADS=6`` gave setup +27.4 ps and hold +15.0 ps at 1.25 GHz, and the flow through ``make final
THREADS=6`` gave setup +36.0 ps and hold +13.6 ps with no slew or capacitance misses, by the
flow's own timing. No sign-off run has been made on either layout.

The design's placement WNS is not a figure of the image coder. Synthesis closes each path to
its own target, 20 ps beyond the constraints, and stops there, so the classifiers' ripple
chains, whose logic did not change, came out of placement between +4.3 and +113.4 ps in the
runs of this series, the stream output between -65.0 and +46.2 ps and the tile reader down to
-4.4 ps. Commit ee8a725's +18.1 ps is classifier 1's chain into ``stage_upper_q``.

Two further cuts were tried and left out. Quantizer half products, each fully added in the stage
after the magnitude, gave between -23.4 and +58.0 ps at placement, and one-stage column folds
between +10.4 and +41.0 ps, because synthesis rebuilds the written prefix adders into carry
chains of its own.

Release 2.1 at both grades
--------------------------

The build of commit 079f189 (lane trees bounded, image coder stages trimmed; final DEF and
GDS byte for byte those of the release run of 3c2516b) had whole runs of both levels with
``--record``, each followed by the project's own and hand-off checks of ``make signoff``::

  make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

  SIGNOFF PASS voghera_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS voghera_enc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

make ended with 0, every own and hand-off check passing. The figures of release 2.0's layout
at 1.25 GHz come from a whole run of the 1.25 GHz level on release 2.0's layout, rebuilt from
3a54063 (DEF ``59bfff9d...``, the release layout) with the level's configuration and design
file copied in::

  signoff run signoff/voghera_enc_1250.toml -j 4 --out build/signoff/full_1250

  FAIL  slack        44 of 45 items passed, 731 s
        fail setup/func/SS: -0.074754 ns (at least 0), u_image_coder.u_quantizer.g_lane[0].magnitude[1]$_DFFE_PP_/QN
        to u_image_coder.u_quantizer.g_lane[0].scaled[11]$_DFFE_PP_/D; 196 of 26951 endpoints miss
  SIGNOFF FAIL voghera_enc_1250 (not signed off): 26 passed; failed: slack, record

Every other check of that run passed. Its power classes are from ``checks/power_breakdown.py``
on that run, and its decision latency from ``make check-latency`` at 0.8 ns with the current
check script on release 2.0's RTL. Release 2.0's per-corner slack and lane port skew at
1.11 GHz come from ``signoff run signoff/voghera_enc.toml -j 4 --only slack,clocks`` on the same
rebuilt layout, and its other figures from its release run (runs/release_2_0.rst) and
runs/power.rst.

================================================= ============================= ============================= ============================ ============================
Figure                                            Release 2.0, 1.11 GHz         Release 2.0 layout, 1.25 GHz  Release 2.1, 1.25 GHz        Release 2.1, 1.11 GHz
================================================= ============================= ============================= ============================ ============================
setup func SS / TT / FF (ps)                      +24.1 / +137.5 / +141.3       -74.8 / +70.5 / +125.5        +26.8 / +120.6 / +139.6      +122.3 / +134.0 / +139.6
hold func SS / TT / FF (ps)                       +33.9 / +22.6 / +13.1         +33.9 / +22.6 / +13.1         +40.1 / +23.6 / +12.9        +40.1 / +23.6 / +12.9
setup shift SS (ns), hold shift SS / TT / FF (ps) +1.994, +33.9 / +21.4 / +11.7 +1.994, +33.9 / +21.4 / +11.7 +2.047, +31.6 / +15.6 / +7.7 +2.047, +31.6 / +15.6 / +7.7
failing endpoints                                 0                             196 of 26,951 (func SS)       0                            0
SLVT share                                        5.6%                          5.6%                          3.1%                         3.1%
cells synthesized, placed                         40,535, 50,272                40,535, 50,272                41,365, 50,130               41,365, 50,130
cell area (um2)                                   8,497.9                       8,497.9                       8,712.0                      8,712.0
power, outside the macros (mW)                    22.956, 9.362                 23.764, 10.088                24.793, 11.120               23.905, 10.314
SRAM clock pins, SRAM fixed (mW)                  3.606, 9.988                  3.686, 9.990                  3.686, 9.987                 3.606, 9.985
register clock pins, registers (mW)               2.337, 0.701                  2.493, 0.719                  2.711, 0.864                 2.547, 0.844
clock tree, other logic, leakage (mW)             4.942, 1.284, 0.098           5.463, 1.316, 0.098           6.264, 1.200, 0.082          5.673, 1.168, 0.082
clock buffers, clock gates                        1,209, 656                    1,209, 656                    1,236, 735                   1,236, 735
cclk skew, insertion SS (ps)                      29.4, 318.3                   29.4, 318.3                   37.9, 296.9                  37.9, 296.9
tclk0 / tclk1 port skew SS (ps)                   83.6 / 92.0                   83.6 / 92.0                   62.3 / 64.2                  62.3 / 64.2
tclk0 / tclk1 port skew TT, FF (ps)               64.3 / 71.5, 53.1 / 59.7      64.3 / 71.5, 53.1 / 59.7      46.0 / 47.3, 36.8 / 37.8     46.0 / 47.3, 36.8 / 37.8
IR drop VDD / VSS                                 0.70% / 0.66%                 0.71% / 0.72%                 0.84% / 0.81%                0.77% / 0.75%
decision latency, idle and busy                   4, 1                          4, 1                          4, 1                         4, 1
coverage, lines and branches                      99.86%, 99.84%                99.86%, 99.84%                99.89%, 99.34%               99.89%, 99.34%
mutants, all and control                          29/30, 20/20                  28/30, 20/20                  28/30, 20/20                 29/30, 20/20
================================================= ============================= ============================= ============================ ============================

Clock buffers of release 2.1 are the buffers that drive a clock net in the final DEF, and clock
gates every ICG cell, 8 of them at the SRAMs. Release 2.0's are from runs/power.rst, and the
two were not counted by the same script.

What the table shows:

- Release 2.1 closes at 1.25 GHz with +26.8 ps, on ``stream_ready`` into the stream port
  registers of release 2.0's stream output. The image coder's worst path no longer leads.
- The worst hold slack at both grades, +7.7 ps, is the shift-mode removal check of lane 0's
  reset synchronizer at FF, which the third reset delay buffer holds.
- tclk0's and tclk1's port skew fell from 83.6 and 92.0 ps (release 2.0's layout) to 62.3 and
  64.2 ps, both lanes alike.
- The clock tree takes 0.7 mW more than release 2.0's at 1.11 GHz, from the pipeline registers'
  gates and the tree behind them (735 gates against 656).
- Branch coverage fell from 99.84% to 99.34%. Four of the five uncovered branches are the mask
  branch of the carry-save reduction function in colour conversion, both transform passes and
  the quantizer, which only the constant masks of the registered bits take; the fifth is the
  register file's drop counter carry, uncovered in release 2.0 too.
- The 1.25 GHz level has one survivor more than the 1.11 GHz level, the buffer manager's drop
  count (runs/mutant_survivors.rst).
