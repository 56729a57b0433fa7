Hand-off views and their checks
===============================

``make handoff`` wrote the views from the final layout of the clock-structure run (the release
layout, whose DEF is byte for byte the one rebuilt from a clean checkout), then
``make handoff-context SIGNOFF_RUN=...`` and ``make handoff-skew`` ran against that layout's
whole sign-off run. Every check passed. Before this, the SDC views were copies of the
committed files, which source the sign-off installation's helper, the abstract blocked every
layer with its supply pins, and the timing model's output arcs had no derates.

Constraints
-----------

Each hand-off SDC, read alone on the final netlist and SPEF with SS, TT and FF loaded, gave
the same clocks and the same worst slacks, by check and clock and at every port, as the
committed constraints::

  handoff sdc voghera_enc_func.sdc: PASS, 1291 figures at SS, TT, FF within 0.5 ps of the block's run
  handoff sdc voghera_enc_shift.sdc: PASS, 1378 figures at SS, TT, FF within 0.5 ps of the block's run

Timing model
------------

Every tile port has setup and hold to both edges of its own lane clock in each model. The
worst setup plus hold, at the worst point of every table:

====== ==== ============= ============ =================== ===============
Corner Lane Setup (ps)    Hold (ps)    Setup + hold (ps)   Margin to 400
====== ==== ============= ============ =================== ===============
SS     0    74.6          87.2         161.0               239.0
SS     1    74.6          87.5         161.2               238.8
TT     0    58.7          70.7         128.8               271.2
TT     1    58.9          71.1         129.0               271.0
FF     0    47.7          58.6         105.8               294.2
FF     1    48.0          59.1         106.0               294.0
====== ==== ============= ============ =================== ===============

The model writer had left the derates out of the clock-to-output tables, and the stream
outputs read about 24 ps early at SS. The flow now scales those tables by each output's ratio
of derated to plain arrival.

The context check put each model under a wrapper with the hand-off SDC and compared its port
slacks with the block-level sign-off run. Its block side repeats that run in OpenSTA, and
matched the sign-off's own 388 port figures within 0.001 ps at each corner. Difference is
context minus block:

============ ===================== ===================== ===================== =====================
Ports        SS setup (ps)         SS hold (ps)          FF setup (ps)         FF hold (ps)
============ ===================== ===================== ===================== =====================
tile lane 0  +0.2 to +0.6          -0.5 to -0.3          +0.2 to +0.3          -0.5 to -0.3
tile lane 1  +0.3 to +0.5          -0.5 to -0.4          +0.2 to +0.3          -0.4 to -0.3
stream       -9.6 to -4.0          0.0 to +4.3           -4.4 to -2.4          -0.4 to +2.7
AHB          -5.1 to +0.3          -15.1 to +4.7         -2.3 to +0.1          -7.7 to +2.0
============ ===================== ===================== ===================== =====================

Ports worse than 5 ps in context, with the cause:

- The stream outputs at SS setup (up to 9.6 ps). The hand-off SDC's reference register
  arrives 4.4 ps before the one that the sign-off picks at SS alone, and the hand-off
  extraction differs a little from the sign-off's.
- ``haddr[0]``, ``haddr[1]`` and ``hsize[2:0]`` at hold, 14.5 to 15.1 ps at SS and about 8 ps
  at FF. The timer that writes the model gives one AO32 cell on the earliest path 15 ps where
  the sign-off's timer gives 29.5 ps. The model matches its writer's own netlist timing.
- ``tile0_credit`` and ``tile1_credit``, 282 to 293 ps at SS. The model has no ``-to``
  exceptions, and its clock-to-output arc holds the block's clock insertion, which the
  0.9 ns bound cannot take out. Slack stays positive.

The reset inputs read 48 to 242 ps better in context, because the model's recovery arcs
already subtract the block's clock insertion. That is optimistic, so the check lists them
and does not judge them. Both differences are in the integration notes.

Abstract
--------

::

  PASS build/handoff/voghera_enc.lef holds the 226 ports of build/flow/6_final.def (2 supplies),
    282 shapes each at its layer and rectangle

The supply pins are the 28 VDD and 30 VSS straps on M9, all 42 feed points of the IR analysis
lie on pins of their own net, and M1 to M8 are blocked over the die. The check failed, as it
must, on LEFs with a pin moved by 1 nm, a VDD strap removed, a pin moved to M3, the M8
blockage removed and a feed point's strap removed.

Skew script
-----------

The lane check ran from ``build/handoff`` on ``voghera_enc.v`` and the hand-off SPEF alone, at
SS and at FF, once on the block and once under the chip wrapper
(``tests/cases/chip_wrapper.v``, lane ports ``chip_lane0_*`` and ``chip_lane1_*``, clocks
``fwd_clk0`` and ``fwd_clk1``, block instance ``u_enc``, with ``LANE_PORTS``, ``LANE_CLOCK``
and ``SPEF_BLOCKS``)::

  chip: lane window FF on chip_wrapper.v voghera_enc.v (SPEF, u_enc from voghera_enc_FF.spef): PASS
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's

========== ========================= ========================= =========
Corner     block run, lane 0 / 1     chip run, lane 0 / 1      limit
========== ========================= ========================= =========
SS         insertion 43.8 / 44.1 ps  insertion 43.8 / 44.1 ps  120 ps
SS         spread 3.7 / 3.3 ps       spread 3.7 / 3.3 ps       60 ps
FF         insertion 24.6 / 24.8 ps  insertion 24.6 / 24.8 ps  120 ps
FF         spread 2.0 / 1.5 ps       spread 2.0 / 1.5 ps       60 ps
========== ========================= ========================= =========

The two runs agree exactly. With the default port names on the wrapper the check stopped on
no matching port, and with a BUFx2 driver in the wrapper's constraints the insertion moved by
10.7 ps at SS and the comparison failed.

Not covered: no chip-level routing to the pins was tried; cut layers are not blocked in the
abstract; the context check covers the functional mode at SS and FF only; and a chip run that
leaves out its own SPEF for the nets to the block reads about 0.5 ps optimistic, with only a
timer warning.

Reset and credit arcs
---------------------

The reset inputs and the credit outputs are bounded to 0.9 ns with ``set_max_delay
-ignore_clock_latency``, which counts no clock insertion. The model writer leaves that
exception out and counts the insertion into every arc: an input check is the data path less
the capturing register's clock arrival plus the library check, and a clock-to-output delay
starts at the launching register's clock arrival. The recovery arcs of the 18
reset-synchronizer flops therefore came out short by their clock's insertion, and the credit
arcs long by the cclk insertion at the two toggle flops. The driving cell plays no part, since
the views are written without it and the arcs are indexed by the slew at the pin, and each arc
is related to the clock of the flop that it ends or starts at. At SS the cclk_rst_n recovery
arc to cclk read, at a sharp clock edge over the table's pin slews::

  before  -48.08 ... 13.97 ps   (data path less the cclk insertion)
  after   204.95 ... 267.01 ps  (data path 222.19 ps, recovery -17.24 ps)

``flow/handoff.tcl`` now notes the ports of every ``-ignore_clock_latency`` bound as it
reads the constraints, writes the model, then writes it once more with ``set_clock_latency 0``
on the clock pins of the registers that these ports' paths end or start at, and takes the six
pin groups from that second model. The zero latency also shortens that model's earliest clock
tree arcs (to 0) and the minimum period of hclk (606.1 to 594.4 ps at SS), which is why
nothing else is taken from it. The flow stops when the two models' headers differ, when a pin
group changes its timing groups or tables, or when the constraints bound no port this way. The
credit tables lose their clock-slew axis, so each corner's model gains four to seven table
templates. Outside these templates and the six pin groups the three models are byte for byte
those of the release::

  handoff: 6 ports bounded without clock latency (cclk_rst_n, hclk_rst_n, tclk0_rst_n, tclk1_rst_n, tile0_credit, tile1_credit), arcs taken at zero latency on 20 register clock pins, 4 templates added

The context check now judges the reset inputs as it judges the tile, stream and AHB ports
(at most 5 ps better in context), and the credit outputs within 10 ps either way. Context
minus block-level slack, in ps, against the release run:

============== ====== ========= ========= ====== ========= =========
Port           Corner Block     Before    Before After     After
                      slack     (context) diff.  (context) diff.
============== ====== ========= ========= ====== ========= =========
cclk_rst_n     SS     694.7     937.0     +242.3 688.0     -6.7
tclk0_rst_n    SS     715.5     847.1     +131.6 712.9     -2.6
tclk1_rst_n    SS     693.9     816.1     +122.2 688.4     -5.5
hclk_rst_n     SS     818.7     866.5     +47.8  817.5     -1.2
cclk_rst_n     FF     799.4     921.7     +122.4 796.5     -2.9
tclk0_rst_n    FF     804.8     890.0     +85.2  804.0     -0.8
tclk1_rst_n    FF     796.6     875.5     +78.9  794.5     -2.2
hclk_rst_n     FF     858.8     887.5     +28.7  858.2     -0.6
tile0_credit   SS     519.8     238.1     -281.7 526.6     +6.9
tile1_credit   SS     554.9     262.2     -292.7 552.8     -2.1
tile0_credit   FF     704.6     540.3     -164.3 712.6     +8.0
tile1_credit   FF     732.2     558.5     -173.7 732.4     +0.2
============== ====== ========= ========= ====== ========= =========

What is left comes from the two extractions. On the hand-off SPEF the cclk_rst_n path reaches
its synchronizer 6.9 ps later than on the sign-off's, and the net from ``rebuffer1575`` to
``rebuffer2394`` on the path of tile0_credit has 16.8 ps of wire delay against 22.0 ps. The
credit limit is 10 ps for that reason. Every other port read as in the release run.

Run on the release layout with four threads: ``make handoff``, ``make handoff-context``
against the release run, ``make handoff-skew`` and ``make handoff-bad-inputs``. All passed::

  handoff: 14 views in build/handoff
  handoff context SS: PASS
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
  PASS bad input, model with the cclk_rst_n recovery arc 293.7 ps shorter: the check failed (FAIL SS cclk_rst_n max: 141.1 ps better in context (694.7 ps at block level, 835.8 ps in context))
  PASS bad input, model with the late tile0_credit arcs 293.7 ps longer: the check failed (FAIL SS tile0_credit max: 286.8 ps worse in context (519.8 ps at block level, 232.9 ps in context))
  handoff bad inputs: PASS, 8 of 8 damaged inputs failed their check

``make handoff`` ran with ``-o build/flow/6_final.gds``, because ``flow/merge_gds.py`` in the
checkout is newer than the release GDS and make would otherwise merge it again. The models of
the release views fail the new context check, with all four resets too good and both credits
too tight at SS and FF. The writer stopped, as it must, on a copy of the views SDC without the
two bounds (``bounds no port with set_max_delay -ignore_clock_latency``).

The views now come from the layout that ``HANDOFF_FINAL`` names. With ``HANDOFF_FINAL`` set to
a copy of the release layout in another folder, ``make handoff`` wrote every view from the
copy, identical to those above, and a view is written again when only the source changes.

Not covered: the writer's checks on the headers and the pin groups were not seen to fail,
since no input made the two models differ there. The TT model is checked for its ports and
tile window, but not in context. The folder ``build/signoff/full`` of the working build
is the whole run of the earlier layout (record ``signoff_final``), not of the release layout,
and the context check fails against it in the repeated block-level run (up to 105 ps at SS),
as it must.
