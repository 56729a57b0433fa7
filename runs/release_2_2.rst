Release 2.2
===========

Release 2.2 is a new layout of release 2.1 with three mends, built by the full flow from
synthesis at commit c159acf's design and flow:

- Reset assertion. ``reset_sync`` cleared both stages asynchronously, so a copy fell within a
  cycle and its synchronous consumers could see it on different edges (lost or doubled
  credits, drop counts and AHB responses). The copies of ``cclk_rst_n`` and the lane resets now
  sample the assertion as they sample the release and change only on a rising edge of their
  own clock. ``hclk_rst_n`` keeps the asynchronous clear: with it sampled, the register
  bridge's unit bench wrote the register file with another transfer's data (41,138 errors),
  because the AHB master leaves its transfer as soon as HRESETn falls.
- Coded tiles of 0 bits end at their header in ``stream_out`` (last bit set, sequence number
  advanced, staging half freed, no payload read), and the false assertion is gone.
- The functional constraints give every endpoint of a lane clock's falling-edge flops 125 ps
  more setup uncertainty for a duty of 45 to 55%, leaving the tile port's window as it was.
  Building the lane clock trees after the gated branches kept the lanes' spread under the
  clock stage's 100 ps bound (163.7 ps before that change).

Runs
----

On the working build of commit 8a99047's design and flow (the same RTL, constraints and flow
as c159acf), with ``build`` empty at the start::

  make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

::

  SIGNOFF PASS voghera_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=41315 cell_area_um2=8712 power_mw=23.911 period_ns=0.9009
    setup_slack_ns=0.12263 hold_slack_ns=0.010125 ... cell_power_mw=10.316
  SIGNOFF PASS voghera_enc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=24.804 period_ns=0.8 setup_slack_ns=0.030353 hold_slack_ns=0.010125
    ... cell_power_mw=11.127
  note: survivor 22 (all): rtl/voghera_enc.sv:292: buffer_read_select[0] inverted
  note: survivor 107 (control): rtl/reg_file.sv:151: 'counter_q[k][8 * b +: 8] <= '0' stuck at 0
  note: survivor 4 (all, 1.25 GHz only): rtl/buffer_manager.sv:592 ...

The make target itself exited 2: after the two passing runs, the context check of the views
could not read the hand-off SDC on the timing model (666 unmatched patterns, the duty
uncertainty on inner pins) and the scan capture check took the sampled cclk reset
synchronizer as unknown after a load (547 flops capturing an unknown, 222 with an unknown
clock edge). Both checks were mended in 6c34432 and run again on the same build:
``make handoff-context`` passed at SS, TT and FF at both grades with every port within 1.3 ps
of the block-level run, ``make handoff-bad-inputs`` failed every damaged input as it must,
``make check-capture`` passed with 87 flops capturing an unknown from 21 sources and no unknown
clock edge, and ``make check-scan-bad-inputs`` and ``make checks-bad-inputs`` passed (the new
duty check fails with the duty block taken out of the constraints). Every other step of the
target passed in that run.

The lane duty check (``check-duty``) in that run, with the 1.11 GHz run's parasitics::

  PASS lane 0 falling to rising edge, setup: worst slack  421.9 ps over 334 endpoints, 175.0 ps uncertainty (175 ps required), at clockgate$_566/ENA
  PASS lane 0 falling to rising edge, hold: worst slack 1314.4 ps
  PASS lane 1 falling to rising edge, setup: worst slack  354.2 ps over 334 endpoints, 175.0 ps uncertainty (175 ps required), at clockgate$_607/ENA
  PASS lane 1 falling to rising edge, hold: worst slack 1286.2 ps

At FF the worst setup slack was 718.6 ps. The lane clocks' periods are the same at both grades.

=================================== ================== ================== ==================
Figure                              2.1, 1.25 GHz      2.2, 1.25 GHz      2.2, 1.11 GHz
=================================== ================== ================== ==================
setup / hold slack                  +26.8 / +7.7 ps    +30.4 / +10.1 ps   +122.6 / +10.1 ps
power, outside the macros           24.793, 11.120 mW  24.804, 11.127 mW  23.911, 10.316 mW
lane port skew at SS                64.2 ps            76.8 ps            same layout
mutants caught                      28 of 30           28 of 30           29 of 30
scan capture, flops capturing X     147                87                 same layout
=================================== ================== ================== ==================

Not run for this layout: a run with ``--release`` from a clean checkout, the DRC draws beyond
the sign-off run's own 47 windows (the seed plan of runs/drc_draws.rst belongs to release
2.1's layout), and the clock buffer count of runs/speed.rst. The final DEF, GDS and netlist
of the run have md5 ``6fae93d3...``, ``137cd389...`` and ``16495cd7...``; the LEF is release
1.4's (``40415893...``).
