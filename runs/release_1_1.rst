Release 1.1
===========

Commit 64f7861 was cloned into a fresh folder beside the project, with ``build`` linked to an
empty folder, and this was run with an empty HOME::

  make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

It rebuilt release 1.0 from synthesis to its routed database (about 4 minutes), made the
patched copy of the sources and ran the ECO's stages (about 2 minutes), checked the frozen
table against that build, ran the whole sign-off of ``signoff/voghera_enc_eco1.toml`` with the
release bars (45 minutes), wrote the hand-off views of the ECO's layout into
``build/eco1/handoff`` with their checks, ran the context check against that run and the skew
check from the hand-off folder, and ran the project's own checks on the ECO's layout with that
run's extracted parasitics. Every step passed and make exited with 0 after 3,689 (61 minutes) s.

The ECO's final DEF is byte for byte that of the working build that runs/eco1.rst records (md5
``2966c238...``). ``make gds`` in the same clone then built release 1.0's final DEF byte for
byte as its release run did (md5 ``9d8e195a...``).

::

  eco1: patched sources in build/eco1/src
  eco cones: 32 roots changed, 68 new, 68 registers and 543 gates to add
  eco: 639 cells added, 227 removed, 0 resized, 1057 nets rerouted
  eco: 0 router markers, 0 wiring faults
  eco repair: routed setup 15.5 ps, hold 12.9 ps
  eco repair: nothing misses, the database is passed on unchanged
  eco1: signoff/voghera_enc_eco1.frozen.toml matches this build

Sign-off
--------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        18 of 18 items passed, 61 s
  PASS  frozen       7 of 7 items passed, 434 s
  PASS  equiv        6 of 6 items passed, 481 s
  PASS  coverage     3 of 3 items passed, 542 s
  PASS  slack        45 of 45 items passed, 964 s
  PASS  rtl          7 of 7 items passed, 1777 s
  PASS  clocks       28 of 28 items passed, 1854 s
  PASS  ir           2 of 2 items passed, 2439 s
  PASS  drc          3 of 3 items passed, 2501 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
        note: 46940 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2658 s
        note: survivor 21 (all): rtl/voghera_enc.sv:286: buffer_read_select[0] inverted
        note: survivor 109 (control): rtl/classifier.sv:214: bit 0 of a constant inverted in
        'class_valid_q <= 1'b0;', in the logic of u_classifier_1.class_valid_q
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_mpixels_per_s=1061.2 synth_cells=42110 die_area_um2=21550 core_area_um2=19889
    cell_area_um2=8513.6 wire_length_um=2.8346e+05 power_mw=46.513 period_ns=0.9009
    setup_slack_ns=0.0222 hold_slack_ns=0.009361 timed_endpoints=52996 exceptions=21
    excepted_endpoints=909 max_delays_ns=0.9
  SIGNOFF PASS voghera_enc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Item lines::

  setup/func/SS 0.0222 ns, u_image_coder.u_color_convert.input_pixel[3] to ...sample_luma[6]
  hold: worst over modes and corners 0.009361 ns (shift, FF)
  drop/VDD 1.76 % (at most 2), 12.3 mV at u_quant_table.u_macro
  drop/VSS 1.4037 % (at most 2), 9.83 mV at u_tile_buffer_2.u_macro
  slew/func/TT 28.205 ps (at most 60), u_reg_file.counter_q[3][28]/CLK
  lines 99.853 % (1360 of 1362), branches 99.82 % (555 of 556)
  mutants all 29 of 30 caught, control 19 of 20
  cells_added 639 (at most 700), nets_rerouted 1369 (at most 1600)
  cells_moved 0 (at most 0), cells_resized 0 (at most 0)
  die_area_um2 21550 (at most 21551), bench_mpixels_per_s 1061.2 (at least 1055)

The record check compared every figure with the ECO's rows of runs/signoff.csv, written by
the whole run with ``--record`` on the working build of the same layout (runs/eco1.rst), and
all 16 agreed. The figures of release 1.1 in the README come from this run.

Hand-off and own checks
-----------------------

::

  eco1: patched sources in build/eco1/src
  handoff: 14 views in build/eco1/handoff
  handoff sdc voghera_enc_func.sdc: PASS, 1291 figures at SS, TT, FF within 0.5 ps of the block's run
  handoff sdc voghera_enc_shift.sdc: PASS, 1378 figures at SS, TT, FF within 0.5 ps of the block's run
  PASS SS lane 1 window margin  238.8 ps, setup + hold 161.2 ps within 400 ps (tile1_data[0], falling edge)
  tile port window: PASS
  PASS SS repeated block-level run: 388 sign-off port figures within 0.5 ps (largest 0.001 ps)
  handoff context SS: PASS
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
  PASS lane 0 insertion   43.6 ps, at most 120 ps
  PASS lane 0 spread       3.7 ps, within 60 ps
  PASS lane 1 insertion   43.8 ps, at most 120 ps
  PASS lane 1 spread       3.3 ps, within 60 ps
  PASS cclk skew        30.6 ps, within 80 ps (12193 sinks, 8 SRAMs, 0 falling-edge flops)
  PASS cclk insertion  307.0 ps, at most 350 ps
  PASS cclk skew        21.9 ps, within 80 ps (FF)
  PASS cclk insertion  186.5 ps, at most 350 ps (FF)
  PASS slvt share 5.9%, at most 25%
  PASS utilization core    61.6%, from 52% at the floorplan, at most 65%
  PASS decision latency idle: worst 4 cycles, at most 5
  PASS decision latency busy: worst 1 cycles, at most 1
  PASS reset x rtl: samples 1768 unknown 0
  PASS reset x netlist: samples 1768 unknown 0
  PASS scan shift: 8 chains flushed in build/eco1/6_final.v
  checks: all 7 passed

In the context check the reset inputs were judged like the other ports: at SS they read 1.0
to 6.4 ps worse in context than at block level, within the 5 ps that a port may read better.

An earlier run of the same command on commit 3f5efc5 also ended in SIGNOFF PASS and passed
every later step (72 minutes), on the same layout, but its mutants check left mutant 3 alive
in the new logic (two same-cycle drops of one head summed to zero). The bench's lane reset
sweep then moved to both lanes and off the cclk edges (runs/eco1.rst), and this run repeats
the whole command on the commit with that bench.

Release 1.0 in the same clone
-----------------------------

After ``make gds``, ``make signoff-base THREADS=8 SIGNOFF_JOBS=8`` ran in the same clone, on
release 1.0's final layout. It ended with exit code 0 after 2,739 s::

  SIGNOFF PASS voghera_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  handoff: 14 views in build/handoff
  handoff context SS: PASS
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
  checks: all 7 passed

Its context check judged the reset inputs of release 1.0's views too.

Not run here: the four extra DRC draws, which ran on the working build of the ECO's layout
(runs/eco1.rst).
