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
