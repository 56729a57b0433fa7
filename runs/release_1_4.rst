Release 1.4
===========

Commit 0bfe38c was cloned into a fresh folder beside the project, with ``build`` linked to an
empty folder, and this was run with an empty HOME and FLOW_HOME unset::

  make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

It rebuilt release 1.0 to its routed database, ran the ECO's stages of release 1.1, the spare
stage of release 1.2 and the change of release 1.3 with their final stages, patched the
sources of release 1.4 and synthesized release 1.3's, made the change (``make eco3``) with its
final stage and GDS merge, wrote the chain record of release 1.4, ran the whole sign-off of
``signoff/voghera_enc_eco3.toml`` with the release bars (17 minutes), wrote the hand-off views
of release 1.4 into ``build/eco3/handoff`` with their checks, ran the context check against
that run, the skew check from the hand-off folder, the views' damaged inputs and the LEF
against release 1.2's, ran the project's own checks on release 1.4 with that run's extracted
parasitics, fed the spare, scan and property checks their damaged copies, listed the GDS
layers that differ from releases 1.3 and 1.2, and timed the changed nets and scan links at SS
and FF in both modes. It took 1,819 s (30 minutes), beside a CI run of the same commit, and
make exited with 0: every step passed. The commits after 0bfe38c change records and the README
only.

The final DEF, netlist and GDS of release 1.4 are byte for byte those of the working build
that runs/eco3.rst records (DEF md5 ``14713732...``, netlist ``1c0cd0d5...``, GDS
``8ec52b59...``), and the final DEFs of releases 1.3 (``a020084d...``) and 1.2
(``7d952619...``) those of their release runs.

::

  eco3: 4 nets to route (0 new), 52257 nets held with 929000 shapes
  eco3: 0 router markers, 0 nets without wiring
  eco3 splice: 4 nets rewired and 0 added, 52336 taken from the start unchanged
  eco3: 4 nets rerouted, 0 new and 4 of the start's, 0 removed

Sign-off
--------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        18 of 18 items passed, 38 s
  PASS  coverage     3 of 3 items passed, 167 s
  PASS  frozen       18 of 18 items passed, 172 s
  PASS  slack        45 of 45 items passed, 303 s
  PASS  equiv        6 of 6 items passed, 357 s
  PASS  rtl          7 of 7 items passed, 568 s
        note: not a full proof: 137 of 39505 compare points rest on 20000 random cycles
  PASS  clocks       28 of 28 items passed, 568 s
  PASS  ir           2 of 2 items passed, 839 s
  PASS  drc          3 of 3 items passed, 881 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
        note: 47026 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 915 s
  PASS  mutants      2 of 2 items passed, 1001 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_mpixels_per_s=1061.2 bench_mpixels_per_s_lossless=1060.9 synth_cells=42330
    die_area_um2=21550 core_area_um2=19889 cell_area_um2=8590.1 wire_length_um=2.843e+05
    power_mw=47.147 period_ns=0.9009 setup_slack_ns=0.022124 hold_slack_ns=0.009368
    timed_endpoints=53000 exceptions=21 excepted_endpoints=912 max_delays_ns=0.9
  SIGNOFF PASS voghera_enc_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check passed too (design, size, structure, placement, crossings, lvs, parasitics,
electrical, corners, grid, constrained, exceptions, sdc, routing, power, macros). The record
check compared every figure with the rows of ``voghera_enc_eco3`` in ``runs/signoff.csv``,
written by the whole run with ``--record`` on the working build (runs/eco3.rst), and all 17
agreed exactly. Coverage was 99.85% of lines and 99.82% of branches, and the mutant check
caught 29 of 30 and 19 of 20, with mutants 21 and 109 the survivors. The README's figures of
release 1.4 come from this run.

Hand-off, own checks and the change
-----------------------------------

::

  handoff: 18 views in build/eco3/handoff
  handoff sdc voghera_enc_func_SS.sdc: PASS, 433 figures at SS within 0.5 ps of the block's run (largest 0.000 ps, port SS max tile1_data[14])
  handoff sdc voghera_enc_shift_FF.sdc: PASS, 462 figures at FF within 0.5 ps of the block's run (largest 0.000 ps, port FF min hwdata[12])
  tile port window: PASS
  stream       min      74      84.5      82.9       -1.5 to    1.5  +5
  credit       max       2     519.4     519.2       -0.4 to   -0.2  +/-5
  handoff context SS: PASS
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff bad inputs: PASS, 9 of 9 damaged inputs failed their check
  PASS handoff lef: release 1.4's LEF equals release 1.2's byte for byte
  PASS cclk skew        30.7 ps, within 80 ps (12194 sinks, 8 SRAMs, 0 falling-edge flops)
  PASS scan shift: 8 chains flushed in build/eco3/6_final.v
  PASS scan capture: spare_g32_sdf_0 loaded and read by shift and the source of no X, 235 flops capture X from 40 other sources
  PASS bench properties: 12 runs with the tile buffer and classifier checkers
  checks: all 10 passed
  spares bad inputs: PASS, all 4 damaged copies failed on their item
  scan bad inputs: PASS, every check failed on its bad input
  PASS bench properties bad inputs: mutant_21 failed in 12 runs: tile buffer 0 enabled at 1.038 ns with no read or write
  PASS bench properties bad inputs: mutant_109 failed in 12 runs: class reported at 1.038 ns before the first tile after reset
  gds layers: 7 of 44 layers differ in wiring (M1 M2 V1 V2 M3 V3 M4), cell instances the same
  endpoint shift FF spare_g32_sdf_0/SI  setup 9737.9 ps (from u_reg_file.read_data_q[7]$_DFFE_PP_/QN)  hold 23.3 ps (from u_reg_file.read_data_q[7]$_DFFE_PP_/QN)
  endpoint shift FF u_reg_file.read_data_q[5]$_DFFE_PP_/SI  setup 9735.8 ps (from spare_g32_sdf_0/QN)  hold 24.2 ps (from spare_g32_sdf_0/QN)

The largest difference of the context check is 1.5 ps at SS (stream hold) and 0.9 ps at FF
(stream setup), as in the working build. The GDS layers differ from release 1.3's and from
release 1.2's on the same seven layers, and the changed paths repeat runs/eco3.rst to the
0.1 ps.

CI
--

``.ci/run`` on another fresh clone of 0bfe38c, with an empty HOME and FLOW_HOME unset, beside
the release run::

  ci: eco3-function passed in 29 s
  ci: all steps took 474 s
  ci: 10 passed, 0 failed

Not run here: the sign-off targets of releases 1.0 to 1.3 (``make signoff-base``,
``signoff-eco1``, ``signoff-spares``, ``signoff-eco2``), whose layouts this run rebuilt byte
for byte where it compared them, and the DRC draw of seed 8, which ran on the working build
(runs/eco3.rst).
