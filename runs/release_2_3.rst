Release 2.3
===========

Release 2.3 is a new layout of release 2.2 with the lane reset's order mended, built by the full
flow from synthesis:

- Lane reset order. With the sampled reset assertion of release 2.2, a lane's tclk side took
  its reset on the third rising tclk edge after the fall (up to 7.5 ns), while the cclk copy of
  a two-cycle lane reset was released 6.6 to 7.7 ns after the fall. In between, the read side
  read the FIFO's stale words, a cut tile's header took buffer 0 (STATUS 0x10), and a following
  cclk reset returned a third credit. The cclk copy of each lane reset now falls through its own
  synchronizer as before and is held by ``lane_hold_q`` until the lane's tclk copy, seen in cclk
  through a second ``reset_sync``, has been low while the cclk copy was and is high again. It
  rises on the third rising cclk edge after the tclk copy rises, and moves only on a rising
  cclk edge.
- Core reset and hclk. With hclk at 100 MHz or slower, a 20 ns ``cclk_rst_n`` could end before
  the hclk copy dropped a pending request, and the cclk domain performed the access again. The
  interface, the specification and the integration notes now require ``cclk_rst_n`` to be held
  over three rising hclk edges as well as 8 tclk cycles; the RTL is unchanged there.
- The cclk reset's copies in tclk (``rx_hold``) guard the FIFO write side and the written-header
  count. They take the reset by the third rising tclk edge (7.5 ns), which the shortest cclk
  reset of 8 tclk cycles covers, so they needed no change.

Unit benches
------------

``make unit`` on the RTL of commit c2230c3: 12 of 12 benches pass. The two reset benches were
also run, by ``make unit UNIT_ROOT=...``, on release 2.2's RTL (commit 7977f10) with the new
benches copied in:

- ``lane_reset_tb`` (new): sixteen lane resets of exactly 5.0 ns, falling 20 ps after a rising
  tclk0 edge with a tile cut five words after its header, the edge stepped across eight phases
  of cclk at each grade. On release 2.2's RTL: UNIT FAIL, 328 faults (240 words handed to the
  tile writer after the reset, 73 credit counts above two, 15 STATUS reads of 0x10, and the
  lane FIFO's level assertion). Now: UNIT PASS, 16 trials.
- ``reset_copies_tb`` (changed): the cclk copies of the lane resets must rise on the third rising
  cclk edge after the lane's tclk copy rises. On release 2.2's RTL: UNIT FAIL, 64 faults. Now:
  UNIT PASS.

Runs
----

1. Record run, on the working build of commit c2230c3's design and flow (the same RTL,
   constraints and flow as 3c3854d), with ``build`` empty at the start of the flow::

     make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

   Both levels gave SIGNOFF PASS and every other step of the target passed (exit 0). Its
   figures are in ``runs/signoff.csv`` (commit 42ac64a). A first run with ``--release`` from a
   clean checkout, before that record, failed only its record check at the 1.11 GHz level
   (``excepted_endpoints: 861, recorded as 855``) and was stopped.

2. Release run, from a clean clone of commit 3c3854d beside the working copy, with an empty
   ``build``::

     make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

   It exited 0, with every step of the target passing::

     SIGNOFF PASS voghera_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     figures: ... synth_cells=41220 die_area_um2=21550 cell_area_um2=8717.3 power_mw=23.752
       period_ns=0.9009 setup_slack_ns=0.1225 hold_slack_ns=0.009041 ... cell_power_mw=10.159
     SIGNOFF PASS voghera_enc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     figures: ... power_mw=24.624 period_ns=0.8 setup_slack_ns=0.028037 hold_slack_ns=0.009041
       ... cell_power_mw=10.949
     PASS  record       18 of 18 items passed, 0 s
     checks: all 16 passed

   Its figures equal the record run's at both levels (only the bench's simulation time
   differs), and every report line of the project's checks and the view checks is the same
   in both runs.

The final DEF, GDS and netlist of both runs have md5 ``e7194f69...``, ``de9aff52...`` and
``8dc35b2a...``; the LEF is release 1.4's (``40415893...``).

Figures
-------

From the release run's reports at both grades, the project's checks inside it (with the 1.11 GHz
run's parasitics), and ``make clock-cells`` on its final DEF:

=========================================== ============================= =============================
Figure                                      1.25 GHz                      1.11 GHz
=========================================== ============================= =============================
setup func SS / TT / FF (ps)                +28.0 / +122.6 / +139.5       +122.5 / +133.9 / +139.5
hold func SS / TT / FF (ps)                 +41.0 / +24.0 / +13.4         +41.0 / +24.0 / +13.4
setup shift SS (ns), hold shift SS/TT/FF    +1.987, +33.5 / +17.2 / +9.0  same
worst setup path at SS                      dct_row sample to fold        tile1_data[7] to its capture
power, outside the macros (mW)              24.624, 10.949                23.752, 10.159
workload run (ns)                           31,554                        32,259
throughput, both lanes (Mpixel/s)           1061.2 (1060.9 LOSSLESS)      1061.2 (1060.9)
coverage, lines and branches                99.90%, 99.35%                same
mutants, all and control                    28/30, 19/20                  29/30, 19/20
gate-level runs                             24 of 24                      24 of 24
cells synthesized, placed                   41,220 (41,210 logic), 50,171 same layout
cell area, utilization                      8,717.3 um2, 62.6%            same layout
port skew SS tclk0 / tclk1 / cclk (ps)      67.4 / 77.5 / 25.8            same layout
port skew TT, FF tclk0 / tclk1 (ps)         49.7 / 57.9, 40.0 / 46.7      same layout
clock slew at registers, TT                 30.8 ps                       same layout
IR drop VDD / VSS                           0.74% / 0.80%                 0.71% / 0.74%
DRC                                         0 judged markers, 47 windows  same layout
LVS, routing                                clean, 0 router violations    same layout
=========================================== ============================= =============================

The project's checks (layout figures are the same at both grades):

- lane window SS: insertion 47.0 / 46.1 ps, spread 7.1 / 7.7 ps; FF 26.4 / 26.2 ps, 2.6 / 3.2 ps;
- cclk skew 38.5 ps SS, 29.8 ps FF; insertion 294.5 ps SS, 178.0 ps FF;
- lane duty SS: setup 471.4 / 411.3 ps over 334 endpoints each, hold 1,304.6 / 1,284.8 ps;
- tile-port window: setup + hold 165.7 ps worst at SS (132.4 TT, 109.4 FF) within 400 ps;
- timing models in context: every judged port within 1.8 ps at SS, TT and FF at both grades;
  the hand-off SDC within 0.5 ps (largest 0.000 ps); the skew script's chip and block runs
  within 1 ps;
- SLVT share 3.4%; utilization 52.2% at the floorplan, 62.6% placed (west 54.7%, middle 62.3%,
  east 71.5%);
- decision latency worst 4 idle and 1 busy at both grades; reset X: 0 unknown of 1,768 samples in
  RTL and netlist;
- scan shift 8 of 8 chains (2,568 or 2,569 flops in the cclk chains, 327, 327 and 92); scan
  capture: no unknown clock edge, 59 flops capture an unknown from 12 sources (2 SRAM outputs,
  10 flops outside the chains);
- spares: 27.38 um reach, 32 groups, complete and tied;
- bench properties: 12 runs with the tile buffer and classifier checkers pass at both grades;
- clock cells: 1,231 buffers and 735 clock gates drive the 1,970 clock nets.

Mutant survivors: 22 (both grades) and 107 (control, both grades), and 4 at 1.25 GHz only, as in
release 2.2 (runs/mutant_survivors.rst); the register file's unit bench catches 107 and the
buffer manager's catches 4.

DRC draws
---------

``make drc-plan`` on this layout gave the seeds 59 70 75 32 55 18 69 74 73 89 90 77 35 52 3 8 9
19 23 24 45 53, which with the default draw reach 218 of the 231 windows; windows 0.3 1.3 2.0
2.1 2.5 5.0 5.5 17.0 24.1 24.3 30.0 30.2 30.3 are reached by none of seeds 1 to 100. Each seed
ran as ``signoff run signoff/voghera_enc.toml --only drc --seed N -j 3 --out
build/signoff/drc_seed_N`` on the working build (the same GDS).

All 22 runs passed with no marker in the judged rules (8.6 to 9.5 minutes each, two at a
time). ``make drc-table`` with the record run's whole-run draw as the default::

  PASS drc cover: 218 of 231 windows judged by 23 runs (default, seed 59, seed 70, ...,
  seed 53); 13 unreached windows not judged

The 13 unreached windows were not checked.
