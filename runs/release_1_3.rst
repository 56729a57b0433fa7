Release 1.3
===========

Commit 3608320 was cloned into a fresh folder beside the project, with ``build`` linked to an
empty folder, and this was run with an empty HOME and FLOW_HOME unset::

  make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

It rebuilt release 1.0 to its routed database, ran the ECO's stages of release 1.1 and the
spare stage of release 1.2 with its fill and GDS merge, patched and synthesized the sources
of release 1.3, made the change (``make eco2``) with its final stage and GDS merge, ran the
whole sign-off of ``signoff/voghera_enc_eco2.toml`` with the release bars (35 minutes),
wrote the hand-off views of release 1.3 into ``build/eco2/handoff`` with their checks, ran
the context check against that run and the skew check from the hand-off folder, ran the
project's own checks on release 1.3 with that run's extracted parasitics, fed the spare check
its four damaged copies, listed the GDS layers that differ from release 1.2's and timed the
changed nets at SS and FF. It took 3,383 s (56 minutes), beside a CI run and a DRC draw of
the working build, and make exited with 2: every step passed but the hand-off context check,
whose one item at SS is the miss listed in ``signoff/pending`` (runs/eco2.rst).

The final DEF and netlist of release 1.3 are byte for byte those of the working build that
runs/eco2.rst records (DEF md5 ``a020084d...``), and release 1.2's DEF those of its release
(``7d952619...``). ``make gds eco1-gds`` in the same clone after the run gave the final DEFs of
release 1.0 (``9d8e195a...``) and release 1.1 (``2966c238...``) byte for byte, in 161 s.

::

  eco2: 20 nets to route (8 new), 52241 nets held with 928226 shapes
  eco2: 0 router markers, 0 nets without wiring
  eco2 splice: 12 nets rewired and 8 added, 52320 taken from the start unchanged
  eco2: 20 nets rerouted, 8 new and 12 of the start's, 0 removed

Sign-off
--------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        18 of 18 items passed, 65 s
  PASS  frozen       19 of 19 items passed, 275 s
  PASS  coverage     3 of 3 items passed, 276 s
  PASS  slack        45 of 45 items passed, 705 s
  PASS  equiv        6 of 6 items passed, 999 s
  PASS  rtl          7 of 7 items passed, 1208 s
        note: not a full proof: 313 of 39505 compare points rest on 20000 random cycles
  PASS  clocks       28 of 28 items passed, 1327 s
  PASS  ir           2 of 2 items passed, 1587 s
  PASS  drc          3 of 3 items passed, 1914 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
        note: 47026 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2082 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_mpixels_per_s=1061.2 bench_mpixels_per_s_lossless=1060.9 synth_cells=42330
    die_area_um2=21550 core_area_um2=19889 cell_area_um2=8590.1 wire_length_um=2.843e+05
    power_mw=47.147 period_ns=0.9009 setup_slack_ns=0.022124 hold_slack_ns=0.009368
    timed_endpoints=52998 exceptions=21 excepted_endpoints=912 max_delays_ns=0.9
  SIGNOFF PASS voghera_enc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check passed too (design, size, structure, lvs, placement, grid, parasitics,
electrical, corners, crossings, power, routing, exceptions, constrained, sdc, macros,
gatesim). The record check compared every figure with the rows of ``voghera_enc_eco2`` in
``runs/signoff.csv``, written by the whole run with ``--record`` on the working build
(runs/eco2.rst), and all 17 agreed exactly. The README's figures of release 1.3 come from this
run.

Hand-off, own checks and the change
-----------------------------------

::

  handoff: 14 views in build/eco2/handoff
  handoff sdc voghera_enc_func.sdc: PASS, 1291 figures at SS, TT, FF within 0.5 ps of the block's run
  handoff sdc voghera_enc_shift.sdc: PASS, 1378 figures at SS, TT, FF within 0.5 ps of the block's run
  tile port window: PASS
  FAIL SS stream_data[60] min: 5.2 ps better in context (148.4 ps at block level, 153.6 ps in context)
  handoff context SS: FAIL, 1 items
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
  PASS lane 0 spread       3.7 ps, within 60 ps (setup side 2.1 ps, hold side 3.7 ps)
  PASS cclk skew        30.7 ps, within 80 ps (12194 sinks, 8 SRAMs, 0 falling-edge flops)
  PASS cclk insertion  307.1 ps, at most 350 ps
  PASS cclk skew        21.9 ps, within 80 ps (12194 sinks, 8 SRAMs, 0 falling-edge flops)
  PASS cclk insertion  186.5 ps, at most 350 ps
  PASS slvt share 5.9%, at most 25% (2995 SLVT, 3863 LVT, 44239 RVT of 51097 placed cells)
  PASS utilization core    62.0%, from 52% at the floorplan, at most 65%
  PASS decision latency idle: worst 4 cycles, at most 5
  PASS decision latency busy: worst 1 cycles, at most 1
  PASS scan shift: 8 chains flushed in build/eco2/6_final.v
  PASS spares used: 8 cells in use, 8 named by the change
  PASS spares reach: 28.49 um at most from a release cell to a whole group, at most 30.0
  checks: all 8 passed
  spares bad inputs: PASS, all 4 damaged copies failed on their item
  gds layers: 7 of 44 layers differ in wiring (M1 M2 V1 V2 M3 V3 M4), cell instances the same
  path SS eco2_packer_over_n  setup 133.5 ps (u_bit_packer_1.code_end_q[6] to u_bit_packer_1.final_bits_q[4])

Every figure of the own checks, the hand-off checks and the changed paths equals that of the
working build's run in runs/eco2.rst.

Not run in this clone: the sign-off targets of releases 1.0 to 1.2 (``make signoff-base``,
``signoff-eco1``, ``signoff-spares``), which passed in the clone of release 1.2's release run
on the same DEFs (runs/release_1_2.rst), and the DRC draws beyond the default one, which ran
on the working build with the same GDS (runs/eco2.rst).
