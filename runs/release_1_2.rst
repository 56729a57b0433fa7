Release 1.2
===========

Commit 2c72be1 was cloned into a fresh folder beside the project, with ``build`` linked to an
empty folder, and this was run with an empty HOME and FLOW_HOME unset::

  make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

It rebuilt release 1.0 from synthesis to its routed database (about 4 minutes), made the
patched copy of the sources and ran the ECO's stages of release 1.1 (about 2 minutes), planned
and added the spare cells with the release's fill, report and GDS merge (about 2 minutes), ran
the whole sign-off of ``signoff/voghera_enc_spares.toml`` with the release bars (36 minutes),
wrote the hand-off views of release 1.2 into ``build/spares/handoff`` with their checks, ran
the context check against that run and the skew check from the hand-off folder, ran the
project's own checks, the spare check among them, on release 1.2 with that run's extracted
parasitics, and fed the spare check its three damaged copies. Every step passed and make
exited with 0 after 3,160 s (53 minutes), while two DRC draws of the working build ran beside
it.

The final DEF and netlist are byte for byte those of the working build that runs/spares.rst
records (DEF md5 ``7d952619...``). The GDS has the same size and differs only in the date
fields of its library and structure headers (1,488 bytes).

::

  eco: 639 cells added, 227 removed, 0 resized, 1057 nets rerouted
  eco repair: nothing misses, the database is passed on unchanged
  spare plan: 16 columns x 2 rows, 33 groups of 21 cells, largest distance to a whole group 27.65 um (plan 28.00)
  spares: 693 cells added, 0 removed, 0 moved, 0 resized, 99 tie nets routed
  spares: 0 router markers, 0 wiring faults
  spares: 144 nets rerouted, 99 new and 45 of the start's, 0 removed
  setup wns 15.4 ps, tns 0.0 ps
  hold wns 12.9 ps, tns 0.0 ps

An earlier attempt on commit 987b315 ran the same command to the end of the sign-off run,
which failed only its record check: ``runs/signoff.csv`` had no rows for
``voghera_enc_spares``, since the whole run with ``--record`` on the working build had written
them after that commit. They were committed (9c5d08c), and this run repeats the whole command.
An attempt before that ran in a clone away from the project's folder, where the lock cannot be
compared, and was stopped.

Sign-off
--------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        18 of 18 items passed, 62 s
  PASS  coverage     3 of 3 items passed, 124 s
  PASS  frozen       8 of 8 items passed, 286 s
  PASS  equiv        6 of 6 items passed, 334 s
  PASS  slack        45 of 45 items passed, 1036 s
  PASS  rtl          7 of 7 items passed, 1392 s
        note: not a full proof: 316 of 39502 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 1781 s
  PASS  clocks       28 of 28 items passed, 1844 s
  PASS  drc          3 of 3 items passed, 1947 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
        note: 47024 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2151 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_mpixels_per_s=1061.2 synth_cells=42110 die_area_um2=21550 core_area_um2=19889
    cell_area_um2=8590.1 wire_length_um=2.841e+05 power_mw=46.513 period_ns=0.9009
    setup_slack_ns=0.022124 hold_slack_ns=0.009361 timed_endpoints=52996 exceptions=21
    excepted_endpoints=909 max_delays_ns=0.9
  SIGNOFF PASS voghera_enc_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Item lines::

  setup/func/SS: 0.022124 ns, u_image_coder.u_color_convert.input_pixel[3] to ...sample_luma[6]
  drop/VDD: 1.76 % (at most 2), 12.3 mV at u_quant_table.u_macro
  drop/VSS: 1.4039 % (at most 2), 9.83 mV at u_tile_buffer_2.u_macro
  slew/func/TT: 28.274 ps (at most 60), u_reg_file.counter_q[3][28]/CLK
  lines: 99.853 % (1360 of 1362), branches: 99.82 % (555 of 556)
  mutants all 29 of 30 caught, control 19 of 20; survivors 21 and 109
  cells_added: 693 (at most 693), nets_rerouted: 144 (at most 144)
  cells_moved: 0 (at most 0), cells_resized: 0 (at most 0)
  die_area_um2: 21550 (at most 21551), bench_mpixels_per_s: 1061.2 (at least 1055)

The record check compared every figure with the rows of ``voghera_enc_spares`` in
``runs/signoff.csv``, written by the whole run with ``--record`` on the working build of the
same layout (runs/spares.rst), and all 16 agreed exactly. The figures of release 1.2 in the
README come from this run.

Hand-off and own checks
-----------------------

::

  handoff: 14 views in build/spares/handoff
  handoff sdc voghera_enc_func.sdc: PASS, 1291 figures at SS, TT, FF within 0.5 ps of the block's run
  handoff sdc voghera_enc_shift.sdc: PASS, 1378 figures at SS, TT, FF within 0.5 ps of the block's run
  PASS SS lane 1 window margin  238.8 ps, setup + hold 161.2 ps within 400 ps (tile1_data[0], falling edge)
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
  PASS slvt share 5.9%, at most 25% (2995 SLVT, 3863 LVT, 44239 RVT of 51097 placed cells)
  PASS utilization core    62.0%, from 52% at the floorplan, at most 65%
  PASS decision latency idle: worst 4 cycles, at most 5
  PASS decision latency busy: worst 1 cycles, at most 1
  PASS reset x rtl: samples 1768 unknown 0
  PASS reset x netlist: samples 1768 unknown 0
  scan shift: 66 spare flops named spare_* are in no chain and are left out
  PASS scan shift: 8 chains flushed in build/spares/6_final.v
  PASS spares reach: 27.65 um at most from a release cell to a whole group, at most 30.0
  PASS spares complete: 0 faults
  PASS spares tied: 0 faults
  checks: all 8 passed
  spares bad inputs: PASS, all 3 damaged copies failed on their item

Release 1.1 in the same clone
-----------------------------

After the release run, ``make signoff-eco1 THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``
ran in the same clone. It built release 1.1's fill, report and GDS from the ECO's database that
the release run had made, checked the ECO's frozen table, and ended with exit code 0 after
2,327 s::

  eco1: signoff/voghera_enc_eco1.frozen.toml matches this build
  PASS  frozen       7 of 7 items passed, 245 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS voghera_enc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  handoff: 14 views in build/eco1/handoff
  handoff context SS: PASS
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
  checks: all 7 passed

Release 1.1's final DEF is byte for byte that of its own release run (md5 ``2966c238...``), and
its record check agreed with its rows in ``runs/signoff.csv``. The hand-off LEF
(``voghera_enc.lef``) and pin order (``voghera_enc_pins.txt``) of releases 1.1 and 1.2 in this
clone are the same byte for byte; their stand-alone SDC files differ only in the clock
arrivals of the header comments, by at most 0.01 ps.

Release 1.0 in the same clone
-----------------------------

Then ``make gds THREADS=8`` built release 1.0's final layout in the same clone (98 s), with the
final DEF of its own release run byte for byte (md5 ``9d8e195a...``), and ``make signoff-base
THREADS=8 SIGNOFF_JOBS=6`` ran its whole sign-off, views and own checks. It ended with exit
code 0 after 2,147 s::

  SIGNOFF PASS voghera_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  handoff context SS: PASS
  handoff context FF: PASS
  handoff skew SS: PASS, 10 figures of the chip run within 1 ps of the block's
  handoff skew FF: PASS, 10 figures of the chip run within 1 ps of the block's
  checks: all 7 passed

Not run here: the DRC draws beyond the whole run's own, which ran on the working build of the
same layout (runs/spares.rst).
