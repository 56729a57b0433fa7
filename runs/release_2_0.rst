Release 2.0
===========

Commit 67a253a was cloned into a fresh folder beside the project, with ``build`` linked to an
empty folder, and this was run with an empty HOME and FLOW_HOME unset::

  make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

It built release 2.0 from synthesis to GDS in one flow, ran the whole sign-off with the release
bars (20 minutes), wrote the hand-off views into ``build/handoff`` with their checks, ran the
context check against that run, the skew check from the hand-off folder, the views' damaged
inputs and the pins against release 1.4's, ran the project's own checks with that run's
extracted parasitics, fed the spare, scan and property checks their damaged copies, and wrote
the power breakdown. It took 1,725 s (29 minutes), and make exited with 0: every step passed. The
commits after 67a253a change records and documents only.

An earlier release run, of commit 98ebd24 (variant E of runs/power.rst, before the image
coder's holds), passed the same way in 1,811 s with 23.506 mW on the workload and 9.915 mW
outside the macros; the holds were then taken, and the whole run with ``--record`` and this
release run were made again.

The final DEF, netlist and GDS are byte for byte those of the working build on which the whole
run with ``--record`` was made (DEF md5 ``59bfff9d...``, netlist ``e2b1e1ad...``, GDS
``e82983cb...``), and the LEF is release 1.4's byte for byte (``40415893...``).

Sign-off
--------

::

  PASS  bench        18 of 18 items passed, 29 s
  PASS  equiv        6 of 6 items passed, 186 s
  PASS  slack        45 of 45 items passed, 188 s
  PASS  coverage     3 of 3 items passed, 204 s
  PASS  clocks       28 of 28 items passed, 512 s
  PASS  rtl          7 of 7 items passed, 773 s
        note: not a full proof: 309 of 39528 compare points rest on 20000 random cycles
  PASS  power        6 of 6 items passed, 782 s
        note: activity is counted from 0 to 32259.4 ns of the run's 32259.4
  PASS  ir           2 of 2 items passed, 924 s
  PASS  drc          3 of 3 items passed, 1026 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
        note: 47455 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 1120 s
  PASS  mutants      2 of 2 items passed, 1163 s
        note: survivor 21 (all): rtl/voghera_enc.sv:287: buffer_read_select[0] inverted
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_mpixels_per_s=1061.2 bench_mpixels_per_s_lossless=1060.9 synth_cells=40535
    die_area_um2=21550 core_area_um2=19889 cell_area_um2=8497.9 wire_length_um=2.7521e+05
    power_mw=22.956 period_ns=0.9009 setup_slack_ns=0.024145 hold_slack_ns=0.011682
    timed_endpoints=54164 exceptions=21 excepted_endpoints=912 max_delays_ns=0.9 cell_power_mw=9.362
  SIGNOFF PASS voghera_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed too (lock, design, size, structure, placement, grid, crossings, lvs,
parasitics, electrical, corners, routing, constrained, exceptions, sdc, macros). The goals
were a workload power of 22.956 mW (at most 27), 9.362 mW outside the macros (at most 11.5), a
workload of 32,259 ns (at least 32,000), 1061.2 Mpixel/s (at least 1055) and the outline. The
record check compared every figure with ``runs/signoff.csv``, written by the whole run with
``--record`` on the working build, and all 18 agreed exactly. Coverage was 99.86% of lines and
99.84% of branches, and the mutant check caught 29 of 30 and 20 of 20
(runs/mutant_survivors.rst). The rtl check left 309 compare points to random simulation,
against 136 before the image coder's holds. The gate-level runs took the project's model of
ICGx1, as the check's note says. The README's figures of release 2.0 come from this run.

Hand-off and own checks
-----------------------

::

  handoff: 18 views in build/handoff
  tile port window: PASS
  handoff context SS: PASS
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff bad inputs: PASS, 9 of 9 damaged inputs failed their check
  PASS handoff pins: the pin order file equals release 1.4's
  lef pins: PASS, 282 pin shapes equal the reference's
  PASS cclk skew        29.4 ps, within 80 ps (12199 sinks, 8 SRAMs, 0 falling-edge flops)
  PASS cclk insertion  318.3 ps, at most 350 ps
  PASS slvt share 5.6%, at most 25%
  PASS spares reach: 27.22 um at most from a release cell to a whole group, at most 30.0
  PASS scan capture: every clock together and each of cclk, tclk0, tclk1, hclk alone
  checks: all 10 passed
  spares bad inputs: PASS, all 3 damaged copies failed on their item
  scan bad inputs: PASS, every check failed on its bad input
  PASS bench properties bad inputs: mutant_21 failed in 12 runs
  PASS bench properties bad inputs: mutant_109 failed in 12 runs

Every port of the SS and FF models lies within 1.4 ps of the block-level run in context. The
window, skew, utilization, latency, reset and scan checks passed as listed in the README.

Scan capture
------------

The capture with every clock sees 207 flops capture an unknown value, from 50 sources: 5 SRAM
outputs, 33 synchronizer flops, 8 scan flops and 4 clock gates whose latch holds an unknown
(``x_sources.rpt`` lists each). 98 of the 207 see an unknown clock edge, because their clock
gate takes its enable from a synchronizer: 66 word registers of the lane receivers' cclk side
and 32 registers of the register file. The check counts a flop with an unknown clock as
capturing an unknown, since the simulator keeps its old value where D equals Q. With cclk
alone 206 flops capture an unknown from 49 sources, with hclk alone 1 from 1, and with either
lane clock none. In every one-clock capture every flop of the other clocks kept its loaded value
and saw no clock edge. The LOSSLESS register, now ``u_reg_file.lossless_q`` in chain 3, is
loaded and read by shift and is the source of no unknown at bit packer 1's result flops.

DRC over the SRAM clock gates
-----------------------------

Each gate stands beside its macro's clock pin. Their windows (33 by 7 windows of 9.75 x 9.57 um,
named column.row by ``flow/drc_windows.py``) were judged by the whole run's draw (4.6, 12.0,
28.4) and by ``make drc-seeds``, run on the working build's byte-identical GDS, each seed with
its own ``--out``: seed 59 (3.6), 49 (3.2), 40 (4.2, 29.4), 6 (23.4) and 16 (4.6). Each passed
its three items with no marker in the judged rules; the 47,281 to 50,369 markers of each draw
lie in the 15 or 16 rules that stock blocks break too. Seed 16 was found by starting draws 1
to 17 on the layout of variant E and reading their window files before judging. Together the
six draws judged 155 of the 231 windows; the other 76, most of them over the SRAM macros and
the die's west columns, were not checked on release 2.0.

Not run in this release run
---------------------------

* The builds of releases 1.0 to 1.4 at 11a8a45.
* The TT timing model and SDC in context.
