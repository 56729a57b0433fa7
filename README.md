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

This is **release 1.3**, and the block is **signed off**, with one hand-off
view check listed as missed. Release 1.3 is release 1.2 with a metal-only
change that adds `CTRL.LOSSLESS`, a switch that keeps every tile lossless
(image tiles raw, mixed tiles palette or raw), wired from eight of release
1.2's spare cells with no cell added, removed, moved or resized and every
base layer unchanged. Release 1.2 is release 1.1 with 33 groups of spare
cells; release 1.1 is release 1.0 with one functional ECO, which adds the
read-only counters DROPPED_TILES0 and DROPPED_TILES1. On a clean checkout of
commit 3608320 with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt releases 1.0 to 1.2, made the change, ran
the whole sign-off run of release 1.3's configuration with the release bars,
which ended in SIGNOFF PASS, wrote the hand-off views of that layout and
passed their checks but one, and passed the project's own checks on that
layout with that run's extracted parasitics (runs/release_1_3.rst). The
miss is the hand-off context check on one stream output at SS, 5.2 ps
against its 5 ps, listed in `signoff/pending` with its cause
(runs/eco2.rst). The block is flat, so the sign-off command's own timing is
its flat timing. The views and how to use them are in the integration
notes (doc/integration.rst).

## The change of release 1.3

The RTL, model and bench change is `eco/voghera_enc_eco2.patch`, applied
after release 1.1's. LOSSLESS makes bit packer 1 report every result over
raw, so the mode decision never takes DCT; a tile reads it in one cycle,
which the specification names (Mode decision). The bench checks every
class at both settings, the CTRL read-back in all four combinations, the
reset value and writes while tiles of both lanes are coding, and measures
the workload at 1060.9 Mpixel/s with LOSSLESS set against 1061.2 at the
default.

In gates the bit is one spare flop and seven spare gates of groups g32
(beside the register file) and g28 (beside bit packer 1), joined to eight
release nets and the nearest cclk leaf; the map, with each net's length and
delay, is in the specification (Floorplan, Metal-only change of release
1.3). The stage (`make eco2`) routes in a session read from release 1.2's
DEF, in which every other net's wiring is held as special wiring, so only
the 20 changed nets are routed, on M2 to M4, and their wiring is put back
into release 1.2's DEF. The GDS differs from release 1.2's on M1, V1, M2,
V2, M3, V3 and M4 only; V4 and every layer above are held. Its sign-off
configuration, `signoff/voghera_enc_eco2.toml`, includes the same locked
limits, takes the resynthesized patched netlist, keeps ports, pins, pin
order, outline, base layers, the clock tree (the LOSSLESS flop excepted)
and the layers from V4 up frozen against release 1.2's final DEF, and
bounds the change to 0 cells and 20 rerouted nets. The spare check learns
the used cells from the layout and the change's connections; group g32 no
longer counts as whole, and the reach is 28.49 um (bound 30 um).

![Release 1.3: the change's 20 nets and the cells on them, with the spare groups (grey) and the SRAM macros (green); written by make picture-eco2](runs/voghera_enc_eco2.png)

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

Releases 1.0, 1.1 and 1.2 stay buildable from the same checkout. In the
clone of release 1.3's release run, that run rebuilt release 1.2's final
DEF byte for byte (md5 7d952619...), and `make gds eco1-gds` after it those
of release 1.0 (9d8e195a...) and release 1.1 (2966c238...). Release 1.0's RTL,
bench, constraints and layout scripts are unchanged: `make gds` builds it,
`make handoff` writes its views and `make signoff-base` signs it off.
`make eco1-gds`, `make handoff-eco1` and `make signoff-eco1` do the same for
release 1.1, and `make spares-gds`, `make handoff-spares` and `make
signoff-spares` for release 1.2 (`make signoff` until release 1.3). In the
clone of release 1.2's release run the three sign-off targets gave SIGNOFF
PASS with 29, 30 and 30 checks and passed every hand-off and own check
(runs/release_1_2.rst); they were not run again for release 1.3.

## Targets

"Release" is the release run of release 1.3 above, at commit 3608320;
"checks" is the project's own checks inside it, with its extracted
parasitics, and "hand-off" the view checks of that run. The columns for
releases 1.2, 1.1 and 1.0 repeat their own release runs
(runs/release_1_2.rst, runs/release_1_1.rst, runs/release.rst).

| Target | Limit | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|---|
| Throughput, both lanes | at least 1055 Mpixel/s | 1061.2 (1060.9 with LOSSLESS set) | 1061.2 | 1061.2 | 1061.2 | release, bench `+test=workload` |
| Bench runs, coverage | all pass; 90% lines and branches | 12 of 12; 99.9% and 99.8% | same | same | 12 of 12; 100% and 100% | release |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 21 and 109 | same | same | 29 of 30, 19 of 20 | release; runs/mutant_survivors.rst |
| Cells | at most 96,000 (plan 48,000) | 42,330 synthesized, 51,097 placed (693 spare and tie cells, 8 of them in use) | 42,110, 51,097 | 42,110, 50,404 | 41,754, 49,992 | release |
| Size of the change (goals) | 1.3: no cell added, removed, moved or resized, at most 20 nets rerouted; 1.2: at most 693 cells added and 144 nets; 1.1: at most 700 and 1,600 | 0 cells; 20 nets | 693 added, 144 nets; 0 moved, 0 resized | 639 added, 227 removed, 1,369 nets; 0 moved, 0 resized | n/a | release; runs/eco2.rst, runs/spares.rst, runs/eco1.rst |
| Held layers and base layers | 1.3: base layers and every layer above the change's unchanged | base layers, V4 and M5 to M9 unchanged; M1 to M4 and V1 to V3 changed | n/a | n/a | n/a | release `frozen`; `make eco2-layers` |
| Spare reach | every placed release cell within 30 um of a whole group | 28.49 um; 32 of 33 groups whole | 27.65 um; 33 whole | n/a | n/a | checks `check-spares` |
| Outline (die area goal) | at most 21,551 um2 | 21,550 um2 (die 321.84 x 66.96 um, core 317.52 x 62.64 um) | same | same | same | release |
| Setup slack / hold slack, every mode and corner | not negative | +22.1 ps / +9.4 ps | +22.1 ps / +9.4 ps | +22.2 ps / +9.4 ps | +22.2 ps / +9.4 ps | release |
| Changed paths (1.3) | not negative | least +21.1 ps (FF hold, clock leaf), +133.5 ps setup at SS | n/a | n/a | n/a | `make eco2-paths` |
| Per-lane window spread, SS and FF | within 60 ps | 3.7 ps worst (SS) | 3.7 ps | 3.7 ps | 3.7 ps | checks `check-window`; hand-off skew script |
| tclk insertion to capture flops | at most 120 ps | 43.8 ps (SS) | 43.8 ps | 43.8 ps | 43.8 ps | checks `check-window` |
| Tile-port window in the timing model | setup + hold within 400 ps | 161.2 ps worst (SS) | 161.2 ps | 161.2 ps | 161.2 ps | hand-off `handoff-window` |
| Timing model in context | within 5 ps of the block-level run | missed by one port: `stream_data[60]` SS hold 5.2 ps better in context; every other port within 5 ps | passed | passed | passed | hand-off `handoff-context`; `signoff/pending` |
| cclk skew | within 80 ps | 30.7 ps SS, 21.9 ps FF | 30.6 ps, 21.9 ps | 30.6 ps, 21.9 ps | 30.7 ps, 22.0 ps | checks `check-skew` |
| cclk insertion | at most 350 ps | 307.1 ps SS, 186.5 ps FF | 307.0 ps, 186.5 ps | 307.0 ps, 186.5 ps | 307.0 ps, 186.5 ps | checks `check-skew` |
| Clock slew at registers, TT | at most 60 ps | 28.4 ps | 28.3 ps | 28.2 ps | 23.7 ps | release |
| SLVT share | at most 25% of cells | 5.9% | 5.9% | 5.9% | 6.0% | checks `check-slvt` |
| Static IR drop per rail | at most 2% | 1.77% VDD, 1.41% VSS | 1.76%, 1.40% | same | same | release |
| Power, workload at TT | none | 47.1 mW (the workload run now has a LOSSLESS window) | 46.5 mW | 46.5 mW | 46.4 mW | release |
| Decision latency | 5 cycles, or 1 after the previous pass | worst 4 and 1 | 4 and 1 | 4 and 1 | 4 and 1 | checks `check-latency` |
| DRC | no marker beyond a stock block's | 0 in the judged rules; six draws judged 156 of 231 windows, all 21 that hold the change | 0; 204 of 231 windows over 18 draws | 0; 143 of 231 windows over five draws | 0; 124 of 231 windows over four draws | release; runs/eco2.rst, runs/spares.rst, runs/eco1.rst, runs/drc_draws.rst |
| LVS, routing | clean | clean; 0 router markers, 0 opens or shorts | clean | clean | clean | release |
| Scan shift through every chain | passes | 8 of 8 chains; the LOSSLESS flop and 65 spare flops are in none | 8 of 8 | 8 of 8 (chain 3 with 2,483 flops) | 8 of 8 | checks `check-scan` |
| Control outputs known after reset | none unknown | 0 unknown, RTL and netlist | 0 | 0 | 0 | checks `check-x` |
| Starting utilization | 52% | 52.2% at the floorplan, 62.0% placed | same | 52.2%, 61.6% | 52.2%, 61.3% | checks `check-utilization` |

Timing through the SRAMs rests on their typical-only views with a 10%
derate, and SRAM power and the IR drop on the powers that the
specification states, so those figures are estimates. The sign-off rtl
check proves all but 313 of 39,505 compare points of release 1.3's
netlist; those rest on 20,000 random cycles. The two lines that coverage
misses take a dropped-tile counter's carry into its upper bytes, which
needs 256 drops of one lane and so comes in no bench run; the register-file
unit bench covers them.

Open, each with its record:

- The hand-off context check misses on one port of release 1.3:
  `stream_data[60]`'s SS hold reads 5.2 ps better in the timing model in
  context than at block level, over its 5 ps. The model and the port's
  clock arrivals are release 1.2's; the LOSSLESS flop moved the mean cclk
  arrival by 0.01 ps, and the sign-off now times the stream budgets from
  another reference register, 0.87 ps later. Listed in `signoff/pending`
  (runs/eco2.rst).
- The LOSSLESS register is in no scan chain, so the chains and the test
  program of release 1.2 stay valid. In test it is set only by the cclk
  reset, and an unknown value reaches bit packer 1's result flops, so the
  test program resets the block before capture or masks them. Its faults
  and those of its seven gates cannot be tested by scan
  (doc/integration.rst).
- Mutants 21 and 109 survive, as in release 1.0. No port can observe
  either, as shown in runs/mutant_survivors.rst, so they stay listed.
- DRC: on release 1.3 six draws judged 156 of the 231 windows, all 21 that
  hold a used spare cell or a changed wire among them, with no marker in
  the judged rules; the other 75 hold nothing of the change
  (runs/eco2.rst). On release 1.2, 18 draws judged 204 of the die's 231
  windows; no draw of 54 seeds reaches the other 27, most of them over the
  SRAM macros and their halos, and window 31.1 with spare group g14; they
  were not checked (runs/spares.rst).
- The unused spare cells' stuck-at faults cannot be tested: their inputs
  are tied and their outputs open. The chip's test must class them as
  untestable (doc/integration.rst).
- The flow's two-corner sessions drop one FF arc of the RVT XOR2 and XNOR2
  cells (STA-1122), so its hold repair saw paths through them up to 8.7 ps
  optimistic; sign-off and the own FF checks time every arc, and the worst
  FF hold through those cells is 36.1 ps. Restoring the arc would change
  every stage after placement of all four releases, and is left for a full
  rebuild (tools/back_end.rst). The place-and-route timer with the FF
  libraries alone also read up to 11.9 ps less delay than OpenROAD's `sta`
  on some cells, which was not looked into.
- The timing models' reset and credit arcs hold no clock insertion, so they
  are right only under the hand-off SDC's 0.9 ns bounds, and
  `tile0_credit` reads up to 8 ps better in context than at block level.
  The hand-off SDC's port slacks can differ from the sign-off's by a few ps,
  because it fixes one reference register for all corners
  (doc/integration.rst).
- Release 1.3's LEF holds the same pins and shapes as release 1.2's, but
  in another order (VDD and VSS first), since its database is read from
  DEF; the pin order is byte for byte the same.
- The SRAM macros have no layout in the kit; the chip's GDS merge must
  supply it.

The RTL of release 1.0 changed once after the freeze (86579f2, a lost
credit found by a directed case of the core_reset run). Releases 1.1 and
1.3 change it only through their patches, and release 1.2 not at all.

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
of the spares' configuration, release 1.3's patched copy's unit benches
with lock, design and bench of its configuration, the flow through
placement with the floorplan and scan check, equivalence of the placed
netlist with the RTL, and the sign-off command's early run on the placed
design: 9 steps, all passed, in 867 s on a fresh clone of c796240 with an
empty HOME and FLOW_HOME unset, beside a whole sign-off run and a DRC draw.

| Target | Result |
|---|---|
| `make` | the four releases' GDS and hand-off views with their checks (`make gds`, `make handoff`, `make handoff-eco1`, `make handoff-spares`, `make handoff-eco2`) |
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | release 1.0's flow stage by stage, into `build/flow` |
| `make eco1`, `eco1-gds` | the ECO on release 1.0's routed database, into `build/eco1` |
| `make spares`, `spares-gds`, `picture-spares` | the spare cells on release 1.1's routed database, into `build/spares`, and their picture |
| `make eco2`, `eco2-gds`, `eco2-layers`, `eco2-paths`, `picture-eco2` | the metal-only change on release 1.2's final DEF, into `build/eco2`, the GDS layers that differ from release 1.2's, the worst paths through the changed nets at SS and FF, and the picture |
| `make handoff`, `handoff-eco1`, `handoff-spares`, `handoff-eco2` | GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDC, pin order and the per-lane skew script of release 1.0 (`build/handoff`), 1.1 (`build/eco1/handoff`), 1.2 (`build/spares/handoff`) or 1.3 (`build/eco2/handoff`), each view checked |
| `make signoff` | release 1.3 from a clean checkout: releases 1.0 to 1.2, the change, the whole sign-off run of its configuration (`SIGNOFF_FLAGS=--release` or `--record`), the views with the context and skew checks, the project's own checks, the spare check's damaged copies, the changed GDS layers and the changed paths |
| `make signoff-spares`, `signoff-eco1`, `signoff-base` | the same for releases 1.2, 1.1 and 1.0 |
| `make checks`, `checks-eco1`, `checks-spares`, `checks-eco2` | the project's own checks on each layout |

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, spare, metal-only change and hand-off stages |
| `checks/` | the project's own checks |
| `tools/` | everything that names a tool: make include, synthesis script, notes |
| `signoff/` | sign-off configurations of the four releases, locked limits, pending items |
| `eco/` | the RTL, model and bench patches of releases 1.1 and 1.3 |
| `runs/` | run table and records |
