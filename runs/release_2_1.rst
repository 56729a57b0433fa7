Release 2.1
===========

Commit 3c2516b was cloned into a fresh folder beside the project, with ``build`` linked to an
empty folder, and this was run with an empty HOME and FLOW_HOME unset::

  make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

It built release 2.1 from synthesis to GDS in one flow at 1.25 GHz, ran the whole sign-off of
level ``voghera_enc`` (1.11 GHz) and then of level ``voghera_enc_1250`` (1.25 GHz) with the
release bars, wrote the hand-off views of both grades into ``build/handoff`` with their checks,
ran the context check of both grades at SS, TT and FF against those runs, the skew check from
the hand-off folder, the views' damaged inputs and the pins against release 1.4's, ran the
project's own checks with the 1.11 GHz run's extracted parasitics and the period-dependent ones
at both grades, fed the spare, scan and property checks their damaged copies, and wrote the
power breakdown of both levels. It took 4,089 s (68 minutes, while DRC draws of the same layout
ran beside it), and make exited with 0: every step passed. The commits after 3c2516b change
records, documents and the DRC plan's seed list only.

The final DEF, netlist and GDS are byte for byte those of the working build on which the whole
runs with ``--record`` were made (DEF md5 ``05385f35...``, netlist ``cfb12a7d...``, GDS
``37124423...``), and the LEF is release 1.4's byte for byte (``40415893...``). An earlier
start of the same command from a folder outside the project's parent passed the 1.11 GHz level
too, but its lock check found no lock there, so it was stopped and run again from beside the
project.

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 264 s
  PASS  slack        45 of 45 items passed, 428 s
  PASS  clocks       28 of 28 items passed, 957 s
  PASS  power        6 of 6 items passed, 1202 s
  PASS  drc          3 of 3 items passed, 1323 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
        note: 49245 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 1342 s
  PASS  gatesim      24 of 24 items passed, 1474 s
  PASS  mutants      2 of 2 items passed, 1530 s
        note: survivor 22 (all): rtl/voghera_enc.sv:289: buffer_read_select[0] inverted
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=41365 ... cell_area_um2=8712 ... power_mw=23.905 period_ns=0.9009
    setup_slack_ns=0.12232 hold_slack_ns=0.007743 ... max_delays_ns=0.9 cell_power_mw=10.314
  SIGNOFF PASS voghera_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  slack        45 of 45 items passed, 339 s
  PASS  clocks       28 of 28 items passed, 665 s
  PASS  ir           2 of 2 items passed, 1080 s
  PASS  drc          3 of 3 items passed, 1303 s
  PASS  mutants      2 of 2 items passed, 1496 s
        note: survivor 4 (all): rtl/buffer_manager.sv:592: bit 1 of '2'(lane_drop[2 * h]) + 2'(lane_drop[2 * h + 1])' stuck at 0 [...]
        note: survivor 22 (all): rtl/voghera_enc.sv:289: buffer_read_select[0] inverted
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=24.793 period_ns=0.8 setup_slack_ns=0.02679 hold_slack_ns=0.007743
    ... max_delays_ns=0.8 cell_power_mw=11.12
  SIGNOFF PASS voghera_enc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check of both levels passed (design, size, structure, placement, grid, crossings,
bench, lvs, electrical, parasitics, corners, coverage, rtl, constrained, exceptions, sdc,
routing, macros). The record check compared every figure of each level with
``runs/signoff.csv``, written by the whole runs with ``--record`` on the working build (commit
3c2516b), and all 18 of each agreed exactly.

========================================= ======================= =======================
Goal or figure                            ``voghera_enc_1250``    ``voghera_enc``
========================================= ======================= =======================
cclk                                      1.25 GHz (0.8 ns)       1.11 GHz (0.9009 ns)
setup, worst mode and corner              +26.8 ps                +122.3 ps
hold, worst mode and corner               +7.7 ps                 +7.7 ps
workload power (at most 27 mW)            24.793 mW               23.905 mW
outside the SRAM macros (at most 11.5 mW) 11.120 mW               10.314 mW
workload run                              31,554 ns (31,000)      32,259 ns (32,000)
throughput (at least 1055 Mpixel/s)       1061.2 (1060.9)         1061.2 (1060.9)
IR drop VDD / VSS (at most 2%)            0.84% / 0.81%           0.77% / 0.75%
coverage, lines / branches                99.89% / 99.34%         99.89% / 99.34%
mutants, all / control                    28 of 30 / 20 of 20     29 of 30 / 20 of 20
========================================= ======================= =======================

The worst setup path at 1.25 GHz runs from ``stream_ready`` to ``stream_sideband_q[7]`` of the
stream output. The worst hold, at both grades, is the shift-mode removal check of lane 0's reset
synchronizer at FF.

Hand-off and own checks
-----------------------

::

  handoff: 24 views in build/handoff
  tile port window: PASS
  handoff context voghera_enc SS: PASS            (and TT, FF)
  handoff context voghera_enc_1250 SS: PASS       (and TT, FF)
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff bad inputs from voghera_enc_func_SS.sdc and voghera_enc_SS.lib: PASS, 11 of 11 damaged inputs failed their check
  handoff bad inputs from voghera_enc_1250_func_SS.sdc and voghera_enc_1250_SS.lib: PASS, 9 of 9 damaged inputs failed their check
  handoff bad inputs from voghera_enc_func_TT.sdc and voghera_enc_TT.lib: PASS, 6 of 6 damaged inputs failed their check
  PASS handoff pins: the pin order file equals release 1.4's
  lef pins: PASS, 282 pin shapes equal the reference's
  PASS cclk skew        37.9 ps, within 80 ps (12886 sinks, 8 SRAMs, 0 falling-edge flops)
  PASS cclk insertion  296.9 ps, at most 350 ps
  PASS slvt share 3.1%, at most 25%
  PASS utilization core    52.3% before placement, 52% planned (41365 cells not placed; taps add 0.5 points)
  PASS spares reach: 27.35 um at most from a release cell to a whole group, at most 30.0
  PASS scan capture: every clock together and each of cclk, tclk0, tclk1, hclk alone
  decision latency: PASS at cclk 0.9009 ns
  decision latency: PASS at cclk 0.8 ns
  reset x: PASS at cclk 0.9009 ns
  reset x: PASS at cclk 0.8 ns
  checks: all 15 passed
  spares bad inputs: PASS, all 3 damaged copies failed on their item
  scan bad inputs: PASS, every check failed on its bad input
  PASS bench properties bad inputs: mutant_21 failed in 12 runs
  PASS bench properties bad inputs: mutant_109 failed in 12 runs

Every judged port of both grades' models lies within 2.8 ps of the block-level run in context
at SS, TT and FF; the integration notes give the table. The per-lane window at SS and FF, the
scan shift through all eight chains (2,567 and 2,568 flops in the cclk chains), the property
checkers at both grades and the power breakdown of both levels passed as well.

The damaged inputs of the window, skew, SLVT, utilization, latency, reset and scan shift checks
are not part of ``make signoff``. They were run on the working build's final layout right after
(``make checks-bad-inputs``), and every check failed on its bad input::

  bad inputs: lane_window failed as it must: FAIL lane 0 insertion  247.9 ps, at most 120 ps
  bad inputs: clock_skew failed as it must: FAIL cclk skew       247.0 ps, within 80 ps
  bad inputs: slvt_share failed as it must: FAIL slvt share 94.2%, at most 25%
  bad inputs: utilization failed as it must: FAIL utilization west   221.9%, at most 72.4%
  bad inputs: decision_latency failed as it must: FAIL decision latency busy: worst 2 cycles, at most 1
  bad inputs: reset_x failed as it must: FAIL reset x rtl: 18 unknown samples, first stream_valid after the power-on reset
  bad inputs: scan_shift failed as it must: FAIL scan shift: the record lists 13584 flops and the netlist has 13648 scan flops
  bad inputs: PASS, every check failed on its bad input

Scan capture
------------

The capture with every clock sees 147 flops capture an unknown value, from 22 sources: 4 SRAM
outputs reach 129 flops and 18 flops outside the chains reach 18. No flop sees an unknown clock
edge, with every clock or with each alone (release 2.0: 207 unknown captures, 98 of them behind
unknown clocks). The LOSSLESS register, ``u_reg_file.lossless_q`` in chain 3, is loaded and read
by shift and is the source of no unknown.

DRC
---

The release run's drc check judged the default draw of 47 windows. The 22 seeds of the plan
(runs/drc_draws.rst) ran on the working build's byte-identical GDS, each with its own ``--out``,
and passed; with the default draw they judged 218 of the 231 windows with no marker in the
judged rules. The 13 windows that no draw among seeds 1 to 100 reaches were not checked.

Not run in this release run
---------------------------

* The builds of releases 1.0 to 2.0 at their commits.
* The damaged inputs of the window, skew, SLVT, utilization, latency, reset and scan shift
  checks, run on the working build instead (above).
* The DRC seeds, run on the working build instead (above).
