# Voghera-ENC

Voghera-ENC is the screen-content tile encoder of a dual-head KVM extender
chip. It takes changed 16x16 tiles of 24-bit RGB from two DDR capture lanes
and codes each tile as one color, palette runs with Exp-Golomb lengths,
baseline DCT (4:2:0, exact 8x8 transform, reciprocal quantization,
run/size Huffman) or raw, whichever is shortest for its class. Coded tiles
leave on a 64-bit valid/ready stream; registers and the coding tables sit
behind a 32-bit AHB-Lite slave. It is one flat ASAP7 block, `voghera_enc`,
closed at 1.11 GHz at SS (0.63 V, 100 C), with eight SRAM macros and
`TRANSFORM_WIDTH` = 2.

![Layout of release 1.0: SRAM macros, placed cells and the cclk trunk, with the power grid and signal wiring hidden; release 1.1 adds 639 cells and removes 227 near x = 200 um](runs/voghera_enc_layout.png)

This is **release 1.2**, and the block is **signed off**. Release 1.2 is
release 1.1 with 33 groups of spare cells, so that a change after the
chip's base masks are made can be wired in metal alone; release 1.1 is
release 1.0 with one functional ECO, which adds the read-only counters
DROPPED_TILES0 and DROPPED_TILES1. The function, ports, pins, pin order,
outline, placed cells and clock tree of release 1.2 are those of release
1.1. On a clean checkout of commit 2c72be1 with an empty build folder, `make
signoff SIGNOFF_FLAGS=--release` rebuilt release 1.0, applied the ECO of
release 1.1 and added the spares, ran the whole sign-off run of the spares'
configuration with the release bars, which ended in SIGNOFF PASS, wrote the
hand-off views of that layout and passed their checks, and passed the
project's own checks, the spare check among them, on that layout with that
run's extracted parasitics (runs/release_1_2.rst). `signoff/pending` is
empty. The block is flat, so the sign-off command's own timing is its flat
timing. The views and how to use them are in the integration notes
(doc/integration.rst).

## The spare cells of release 1.2

Each group holds 18 spare cells (three INVx1, two each of NAND2x1, NOR2x1
and AND2x2, one each of OR2x2, BUFx2, XOR2x2, XNOR2x2, AO21x1, OA21x2 and
AO22x1 as a 2:1 mux, and two SDFHx1 scan flops) and three tie cells; the
set is derived from the block's changes in the specification (Floorplan,
Spare cells). The groups stand on a grid of 2 rows by 16 columns, moved
out of the macros' halos and pin channels, the lane capture column and the
core's edges, with two groups added where cells were still out of reach,
so that every placed cell of release 1.1 lies within 27.65 um of a whole
group (bound 30 um). Every input, the spare flops' clock pins included, is
tied within its group; outputs are open, and no spare flop is in a scan
chain. The stage (`make spares`) runs on release 1.1's routed database
before fill: it places the groups on free sites with every release cell
locked and routes the tie nets incrementally. It added 693 cells, moved or
resized none of the release's, and rerouted 144 nets: the 99 tie nets and
45 release nets that the router moved aside (runs/spares.rst). Its sign-off
configuration, `signoff/voghera_enc_spares.toml`, includes the same locked
limits, takes release 1.1's netlist, keeps ports, pins, pin order, outline,
placement, netlist and clock tree frozen against release 1.1's routed
database with the `spare_*` cells excepted, and bounds the change's size.
`checks/spares.py` checks the reach, the whole groups and the ties.

![Release 1.2: the 33 spare groups (grey) among the SRAM macros (green), with the placed release cells, the power grid and the wiring hidden; written by make picture-spares](runs/voghera_enc_spares.png)

## The ECO of release 1.1

The RTL and bench change is `eco/voghera_enc_eco1.patch`, which make applies
to a copy of the sources. The layout change is a scripted stage on the
routed database of release 1.0 (`make eco1`): the patched RTL is
synthesized, the fan-in cones of the 32 changed read-data registers and of
the 68 new registers are carried in by register name, the 227 gates of the
old cones are removed, the new cells are placed with every release cell
locked, clocked from the nearest cclk leaf buffers, stitched into cclk scan
chain 3 and routed incrementally. It added 639 cells, removed 227, moved or
resized none of the release's cells and rerouted 1,369 nets (runs/eco1.rst).
Its sign-off configuration, `signoff/voghera_enc_eco1.toml`, includes the
same locked limits, keeps ports, pins, pin order, outline, placement and the
clock tree frozen against release 1.0, and bounds the ECO's size.

## Earlier releases

Releases 1.0 and 1.1 stay buildable from the same checkout. Release 1.0's
RTL, bench, constraints and layout scripts are unchanged: `make gds` builds
its final DEF byte for byte (md5 9d8e195a...), `make handoff` writes its
views and `make signoff-base` runs its whole sign-off, which gave SIGNOFF
PASS with 29 checks, and passed every hand-off and own check, in the clone
of release 1.2's release run (runs/release_1_2.rst).
Release 1.1's final DEF is built byte for byte too (md5 2966c238...):
`make eco1-gds` builds it, `make handoff-eco1` writes its views and `make
signoff-eco1` signs it off as `make signoff` did for release 1.1, which
gave SIGNOFF PASS with 30 checks and passed every hand-off and own check in
the clone of release 1.2's release run (runs/release_1_2.rst).

## Targets

"Release" is the release run of release 1.2 above, at commit 2c72be1;
"checks" is the project's own checks inside it, with its extracted
parasitics, and "hand-off" the view checks of that run. The columns for
releases 1.1 and 1.0 repeat their own release runs (runs/release_1_1.rst,
runs/release.rst).

| Target | Limit | Release 1.2 | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|
| Throughput, both lanes | at least 1055 Mpixel/s | 1061.2 | 1061.2 | 1061.2 | release, bench `+test=workload` |
| Bench runs, coverage | all pass; 90% lines and branches | 12 of 12; 99.9% and 99.8% | same | 12 of 12; 100% and 100% | release |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 21 and 109 | same | 29 of 30, 19 of 20 | release; runs/mutant_survivors.rst |
| Cells | at most 96,000 (plan 48,000) | 42,110 synthesized, 51,097 placed (693 spare and tie cells) | 42,110, 50,404 | 41,754, 49,992 | release |
| Size of the change (goals) | spares: at most 693 cells added and 144 nets rerouted; ECO: at most 700 and 1,600; no release cell moved or resized | 693 added, 144 nets; 0 moved, 0 resized | 639 added, 227 removed, 1,369 nets; 0 moved, 0 resized | n/a | release; runs/spares.rst, runs/eco1.rst |
| Spare reach | every placed release cell within 30 um of a whole group | 27.65 um; 33 groups, all whole, every input tied | n/a | n/a | checks `check-spares` |
| Outline (die area goal) | at most 21,551 um2 | 21,550 um2 (die 321.84 x 66.96 um, core 317.52 x 62.64 um) | same | same | release |
| Setup slack / hold slack, every mode and corner | not negative | +22.1 ps / +9.4 ps | +22.2 ps / +9.4 ps | +22.2 ps / +9.4 ps | release |
| Per-lane window spread, SS and FF | within 60 ps | 3.7 ps worst (SS) | 3.7 ps | 3.7 ps | checks `check-window`; hand-off skew script |
| tclk insertion to capture flops | at most 120 ps | 43.8 ps (SS) | 43.8 ps | 43.8 ps | checks `check-window` |
| Tile-port window in the timing model | setup + hold within 400 ps | 161.2 ps worst (SS) | 161.2 ps | 161.2 ps | hand-off `handoff-window` |
| cclk skew | within 80 ps | 30.6 ps SS, 21.9 ps FF | 30.6 ps, 21.9 ps | 30.7 ps, 22.0 ps | checks `check-skew` |
| cclk insertion | at most 350 ps | 307.0 ps SS, 186.5 ps FF | 307.0 ps, 186.5 ps | 307.0 ps, 186.5 ps | checks `check-skew` |
| Clock slew at registers, TT | at most 60 ps | 28.3 ps | 28.2 ps | 23.7 ps | release |
| SLVT share | at most 25% of cells | 5.9% | 5.9% | 6.0% | checks `check-slvt` |
| Static IR drop per rail | at most 2% | 1.76% VDD, 1.40% VSS | same | same | release |
| Power, workload at TT | none | 46.5 mW | 46.5 mW | 46.4 mW | release |
| Decision latency | 5 cycles, or 1 after the previous pass | worst 4 and 1 | 4 and 1 | 4 and 1 | checks `check-latency` |
| DRC | no marker beyond a stock block's | 0 in the judged rules; 204 of 231 windows over 18 draws, 52 of the 53 that hold spare cells | 0 in the judged rules; 143 of 231 windows over five draws | 0; 124 of 231 windows over four draws | release; runs/spares.rst, runs/eco1.rst, runs/drc_draws.rst |
| LVS, routing | clean | clean; 0 router markers, 0 opens or shorts | clean | clean | release |
| Scan shift through every chain | passes | 8 of 8 chains; the 66 spare flops are in none | 8 of 8 (chain 3 with 2,483 flops) | 8 of 8 | checks `check-scan` |
| Control outputs known after reset | none unknown | 0 unknown, RTL and netlist | 0 | 0 | checks `check-x` |
| Starting utilization | 52% | 52.2% at the floorplan, 62.0% placed | 52.2%, 61.6% | 52.2%, 61.3% | checks `check-utilization` |

Timing through the SRAMs rests on their typical-only views with a 10%
derate, and SRAM power and the IR drop on the powers that the
specification states, so those figures are estimates. The sign-off rtl
check proves all but 316 of 39,502 compare points of release 1.1's
netlist, which release 1.2 keeps; those rest on 20,000 random cycles. The two lines that coverage misses take a
dropped-tile counter's carry into its upper bytes, which needs 256 drops of
one lane and so comes in no bench run; the register-file unit bench covers
them.

Open, each with its record:

- Mutants 21 and 109 survive, as in release 1.0. No port can observe
  either, as shown in runs/mutant_survivors.rst, so they stay listed.
- The kit's DRC deck judged 204 of the die's 231 windows over 18 draws on
  release 1.2, with no marker in the judged rules, and 52 of the 53
  windows that hold spare cells. No draw of 54 seeds reaches the other 27,
  most of them over the SRAM macros and their halos, and window 31.1 with
  spare group g14; they were not checked (runs/spares.rst). On release 1.1
  five draws judged 143 windows, and on release 1.0 four judged 124
  (runs/eco1.rst, runs/drc_draws.rst).
- The spare cells' stuck-at faults cannot be tested: their inputs are
  tied and their outputs open. The chip's test must class them as
  untestable (doc/integration.rst).
- The router moved the wires of 45 release nets aside for the tie nets,
  three of them gated cclk leaf nets; the tree's cells, places and sinks
  are unchanged, and the figures above include the new wires
  (runs/spares.rst).
- The timing models' reset and credit arcs hold no clock insertion, so they
  are right only under the hand-off SDC's 0.9 ns bounds, and
  `tile0_credit` reads up to 8 ps better in context than at block level.
  The hand-off SDC's port slacks can differ from the sign-off's by a few ps,
  because it fixes one reference register for all corners
  (doc/integration.rst).
- The SRAM macros have no layout in the kit; the chip's GDS merge must
  supply it.

The RTL of release 1.0 changed once after the freeze (86579f2, a lost
credit found by a directed case of the core_reset run). Release 1.1 changes
it only through the ECO's patch, and release 1.2 not at all.

`TRANSFORM_WIDTH` was set to 2 after the first synthesis: 41,937 cells at
width 2 against 40,754 at width 1, and 44,456 cells at placement, the
nearest to the planned 48,000 with the throughput goal met.

## RTL freeze

The RTL is frozen at commit c1d20e5. From there it changes only for a
reason from a report, a review or a failing test, named in the commit.

## Using it

The test command is `make ci`, which CI runs through `.ci/run`: the
model's self-check, the unit benches, the sign-off command's lock, design,
bench, coverage and mutant checks, the patched copy's unit benches with
lock, design and bench of the ECO's configuration, lock, design and bench
of the spares' configuration, the flow through placement with the
floorplan and scan check, equivalence of the placed netlist with the RTL,
and the sign-off command's early run on the placed design: 8 steps, all
passed, in 992 s on a fresh clone of 987b315 with an empty HOME and
FLOW_HOME unset, beside a whole sign-off run and two DRC draws.

| Target | Result |
|---|---|
| `make` | the three releases' GDS and hand-off views with their checks (`make gds`, `make handoff`, `make handoff-eco1`, `make handoff-spares`) |
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | release 1.0's flow stage by stage, into `build/flow` |
| `make eco1`, `eco1-gds` | the ECO on release 1.0's routed database, into `build/eco1` |
| `make spares`, `spares-gds`, `picture-spares` | the spare cells on release 1.1's routed database, into `build/spares`, and their picture |
| `make handoff`, `handoff-eco1`, `handoff-spares` | GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDC, pin order and the per-lane skew script of release 1.0 (`build/handoff`), 1.1 (`build/eco1/handoff`) or 1.2 (`build/spares/handoff`), each view checked |
| `make signoff` | release 1.2 from a clean checkout: release 1.0's routed database, the ECO, the spares, the whole sign-off run of the spares' configuration (`SIGNOFF_FLAGS=--release` or `--record`), the views with the context and skew checks, the project's own checks and the spare check's damaged copies |
| `make signoff-eco1`, `signoff-base` | the same for release 1.1 and for release 1.0 |
| `make checks`, `checks-eco1`, `checks-spares` | the project's own checks on each layout |

Results go to `build/`, which is best made a link to a scratch disk.

Tools needed: the sign-off command `signoff` (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout with its Python module,
Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME` (default `/opt/orfs/flow`).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` simulation models of the macros and clock gate |
| `tb/` | top-level testbench and unit benches |
| `model/` | bit-exact reference model and the test case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, spare and hand-off stages |
| `checks/` | the project's own checks |
| `tools/` | everything that names a tool: make include, synthesis script, notes |
| `signoff/` | sign-off configurations of the three releases, locked limits, pending items |
| `eco/` | the RTL and bench patch of the ECO of release 1.1 |
| `runs/` | run table and records |
