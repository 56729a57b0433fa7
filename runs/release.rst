Release 1.0
===========

Commit 48191ad was cloned into a fresh folder beside the project, with ``build`` linked to an
empty folder, and this was run::

  make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

It rebuilt the layout from synthesis (about 6 minutes; the final DEF is byte for byte that of
the clock-structure run and of the recorded clean rebuild), ran the whole sign-off with the
release bars (45 minutes), wrote the hand-off views with their checks, ran the context and
skew checks against that run, and ran the project's own checks with its extracted
parasitics. Every step passed and make exited with 0, about an hour after it started.

Outline
-------

The outline is fixed since this release's first commits, and the floorplan stage printed::

  outline: cells 6651.8 um2, macros 3639.1 um2, core 317.52 x 62.64 um, die 321.84 x 66.96 um, utilization 51.7%

On a copy of the flow with the core narrowed to 200.88 um it stopped, as it must::

  Error: floorplan.tcl, 32 outline: utilization 81.8% is over the placed ceiling of 65%

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        45 of 45 items passed, 831 s
  PASS  clocks       28 of 28 items passed, 1506 s
  PASS  ir           2 of 2 items passed, 2327 s
  PASS  drc          3 of 3 items passed, 2446 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
        note: 46348 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2724 s
        note: survivor 21 (all): rtl/voghera_enc.sv:286: buffer_read_select[0] inverted
        note: survivor 109 (control): rtl/classifier.sv:214: bit 0 of a constant inverted in
        'class_valid_q <= 1'b0;', in the logic of u_classifier_1.class_valid_q
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_mpixels_per_s=1061.2 synth_cells=41754 die_area_um2=21550 core_area_um2=19889
    cell_area_um2=8457.7 wire_length_um=2.7813e+05 power_mw=46.396 period_ns=0.9009
    setup_slack_ns=0.02221 hold_slack_ns=0.00939 timed_endpoints=52724 exceptions=21
    excepted_endpoints=909 max_delays_ns=0.9
  SIGNOFF PASS voghera_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Item lines::

  setup/func/SS 0.02221 ns, u_image_coder.u_color_convert.input_pixel[3] to ...sample_luma[6]
  hold: worst over modes and corners 0.00939 ns, removal/shift/FF at u_rst_hclk.stage1_q
  drop/VDD 1.7597 % (at most 2), 12.3 mV at u_quant_table.u_macro
  drop/VSS 1.4037 % (at most 2), 9.83 mV at u_tile_buffer_2.u_macro
  die_area_um2 21550 (at most 21551)
  bench_mpixels_per_s 1061.2 (at least 1055)
  lines 100 % (1333 of 1333), branches 100 % (550 of 550)
  mutants all 29 of 30 caught, control 19 of 20

The record check compared every figure with runs/signoff.csv, written by the recorded clean
rebuild of 2f9f9d8, and all 16 agreed. The figures in the README come from this run and are
within the record check's 2% of that file.

Hand-off and own checks
-----------------------

::

  handoff: 14 views in build/handoff
  handoff sdc voghera_enc_func.sdc: PASS, 1291 figures at SS, TT, FF within 0.5 ps of the block's run
  handoff sdc voghera_enc_shift.sdc: PASS, 1378 figures at SS, TT, FF within 0.5 ps of the block's run
  tile port window: PASS
  handoff context SS: PASS
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
  PASS lane 0 insertion   43.6 ps, at most 120 ps
  PASS lane 0 spread       3.7 ps, within 60 ps
  PASS lane 1 insertion   43.8 ps, at most 120 ps
  PASS lane 1 spread       3.3 ps, within 60 ps
  PASS lane 0 insertion   24.5 ps, at most 120 ps
  PASS lane 0 spread       2.0 ps, within 60 ps
  PASS lane 1 insertion   24.7 ps, at most 120 ps
  PASS lane 1 spread       1.5 ps, within 60 ps
  PASS cclk skew        30.7 ps, within 80 ps
  PASS cclk insertion  307.0 ps, at most 350 ps
  PASS cclk skew        22.0 ps, within 80 ps
  PASS cclk insertion  186.5 ps, at most 350 ps
  PASS slvt share 6.0%, at most 25%
  PASS utilization core    52.2% before placement, 52% planned
  PASS utilization core    61.3%, from 52% at the floorplan, at most 65%
  PASS decision latency idle: worst 4 cycles, at most 5
  PASS decision latency busy: worst 1 cycles, at most 1
  PASS reset x rtl: samples 1768 unknown 0
  PASS reset x netlist: samples 1768 unknown 0
  PASS scan shift: 8 chains flushed in build/flow/6_final.v
  checks: all 7 passed

The lane and cclk lines come at SS, then FF, and their details in parentheses are cut here.
The figures of the hand-off checks are in the ``handoff`` record, and those of the clock
structure in ``clock_structure``.

What is open
------------

- Mutants 21 and 109 survive; no port can observe either (``mutant_survivors``).
- The DRC deck judged 47 windows in this run; with the three extra draws of ``drc_draws``,
  124 of the die's 231 windows have been judged on this layout, and 107 have not.
- The rtl check rests 312 of 39,298 compare points on 20,000 random cycles.
- Timing through the SRAMs, their power and the IR drop rest on typical-only SRAM views and
  the specification's SRAM power, so they are estimates.
- The SRAM macros have no layout in the kit; the GDS holds empty cells of their names.
