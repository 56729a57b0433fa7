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

This is **release 1.4**, and the block is **signed off**. Release 1.4 is
release 1.3 with a metal-only change that joins the LOSSLESS register to
cclk scan chain 3, so that it and its seven gates are testable by scan,
with no cell added, removed, moved or resized and every base layer
unchanged. Its hand-off views are now written as the sign-off times the
block, and every port of its SS and FF timing models lies within 1.5 ps of
the sign-off run. Release 1.3 is release 1.2 with a metal-only change that
adds `CTRL.LOSSLESS`, a switch that keeps every tile lossless (image tiles
raw, mixed tiles palette or raw), wired from eight of release 1.2's spare
cells. Release 1.2 is release 1.1 with 33 groups of spare cells; release
1.1 is release 1.0 with one functional ECO, which adds the read-only
counters DROPPED_TILES0 and DROPPED_TILES1. On a clean checkout of commit
0bfe38c with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt releases 1.0 to 1.3, made the change, ran
the whole sign-off run of release 1.4's configuration with the release
bars, which ended in SIGNOFF PASS, wrote the hand-off views of that layout
and passed every view check, and passed the project's own checks on that
layout with that run's extracted parasitics (runs/release_1_4.rst). The
block is flat, so the sign-off command's own timing is its flat timing. The
views and how to use them are in the integration notes
(doc/integration.rst).

## The change of release 1.4

The RTL is release 1.3's. The patch `eco/voghera_enc_eco3.patch`, applied
after release 1.3's, adds two property checkers to the bench: a tile
buffer's SRAM is enabled only in the cycles of its own reads and writes,
and a classifier reports no class between a reset and its first tile
(Voghera-ENC specification, Tile buffers and the schedule; Classification).
`make check-properties` runs the 12 bench runs with them bound in, and
both fail on copies with mutants 21 and 109 planted
(runs/mutant_survivors.rst).

In the layout the LOSSLESS register (`spare_g32_sdf_0`) takes its scan
input from `u_reg_file.read_data_q[7]`, `read_data_q[5]` takes its scan
input from the register, and the register's scan enable moves from its tie
net to the `scan_enable` leaf beside it; the map, with each net's length
and delay, is in the specification (Floorplan, Metal-only change of release
1.4). The stage (`make eco3`) runs the scripts of release 1.3's change on
release 1.3's final DEF, routes the 4 changed nets on M2 to M4 and puts
their wiring back into that DEF. The GDS differs from release 1.3's and
release 1.2's on M1, V1, M2, V2, M3, V3 and M4 only. Its sign-off
configuration, `signoff/voghera_enc_eco3.toml`, includes the same locked
limits, keeps ports, pins, pin order, outline, base layers, the clock tree
and the layers from V4 up frozen against release 1.3's final DEF, and
bounds the change to 0 cells and 4 rerouted nets. Chain 3 now has 2,484
flops; the scan flush check passes on all eight chains and fails with the
new link cut, and a new capture check shows the register loaded and read
by shift and the source of no unknown value at bit packer 1's result flops
(runs/eco3.rst). The test program's patterns must be generated again for
release 1.4.

The views' SPEF is now OpenROAD's extraction, as the sign-off's, each
mode's SDC is written once a corner, the models are timed with every cell
arc on its own, and the LEF lists its pins in release 1.2's order; the
context check holds the credit outputs to 5 ps like every other port
(runs/handoff_models.rst). The views of releases 1.0 to 1.3, rebuilt by
the same scripts, pass every view check too.

![Release 1.4: the change's 4 nets and the cells on them, round spare group g32; written by make picture-eco3](runs/voghera_enc_eco3.png)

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

Releases 1.0 to 1.3 stay buildable from the same checkout, and each keeps a
target that signs it off. In the clone of release 1.4's release run, that
run rebuilt release 1.3's final DEF byte for byte (md5 a020084d...) and
release 1.2's (7d952619...) (runs/release_1_4.rst). Release 1.0's RTL,
bench, constraints and layout scripts are unchanged: `make gds` builds it,
`make handoff` writes its views and `make signoff-base` signs it off.
`make eco1-gds`, `make handoff-eco1` and `make signoff-eco1` do the same
for release 1.1, `make spares-gds`, `make handoff-spares` and `make
signoff-spares` for release 1.2, and `make eco2-gds`, `make handoff-eco2`
and `make signoff-eco2` for release 1.3 (`make signoff` until release 1.4).
In the clone of release 1.2's release run the first three sign-off targets
gave SIGNOFF PASS with 29, 30 and 30 checks (runs/release_1_2.rst), and
release 1.3's gave SIGNOFF PASS in its own release run
(runs/release_1_3.rst); they were not run again for release 1.4. The views
of all four, written again by release 1.4's scripts, passed every view
check against their own sign-off timing runs (runs/handoff_models.rst).

## Targets

"Release" is the release run of release 1.4 above, at commit
0bfe38c; "checks" is the project's own checks inside it, with its
extracted parasitics, and "hand-off" the view checks of that run. The
columns for releases 1.3, 1.2, 1.1 and 1.0 repeat their own release runs
(runs/release_1_3.rst, runs/release_1_2.rst, runs/release_1_1.rst,
runs/release.rst), with the hand-off context figures as their views were
then written.

| Target | Limit | Release 1.4 | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|---|---|
| Throughput, both lanes | at least 1055 Mpixel/s | 1061.2 (1060.9 with LOSSLESS set) | 1061.2 (1060.9 with LOSSLESS set) | 1061.2 | 1061.2 | 1061.2 | release, bench `+test=workload` |
| Bench runs, coverage | all pass; 90% lines and branches | 12 of 12; 99.9% and 99.8%; the property checkers pass all 12 runs | 12 of 12; 99.9% and 99.8% | same | same | 12 of 12; 100% and 100% | release |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 21 and 109, which the own property checkers catch | 29 of 30, 19 of 20; survivors 21 and 109 | same | same | 29 of 30, 19 of 20 | release; runs/mutant_survivors.rst |
| Cells | at most 96,000 (plan 48,000) | 42,330 synthesized, 51,097 placed, as release 1.3 | 42,330 synthesized, 51,097 placed (693 spare and tie cells, 8 of them in use) | 42,110, 51,097 | 42,110, 50,404 | 41,754, 49,992 | release |
| Size of the change (goals) | 1.4: no cell added, removed, moved or resized, at most 4 nets rerouted; 1.3: the same, at most 20 nets; 1.2: at most 693 cells added and 144 nets; 1.1: at most 700 and 1,600 | 0 cells; 4 nets | 0 cells; 20 nets | 693 added, 144 nets; 0 moved, 0 resized | 639 added, 227 removed, 1,369 nets; 0 moved, 0 resized | n/a | release; runs/eco3.rst, runs/eco2.rst, runs/spares.rst, runs/eco1.rst |
| Held layers and base layers | 1.3, 1.4: base layers and every layer above the change's unchanged | base layers, V4 and M5 to M9 unchanged against 1.3; M1 to M4 and V1 to V3 changed | base layers, V4 and M5 to M9 unchanged; M1 to M4 and V1 to V3 changed | n/a | n/a | n/a | release `frozen`; `make eco3-layers`, `make eco2-layers` |
| Spare reach | every placed release cell within 30 um of a whole group | 28.49 um; 32 of 33 groups whole | 28.49 um; 32 of 33 groups whole | 27.65 um; 33 whole | n/a | n/a | checks `check-spares` |
| Outline (die area goal) | at most 21,551 um2 | 21,550 um2 | 21,550 um2 (die 321.84 x 66.96 um, core 317.52 x 62.64 um) | same | same | same | release |
| Setup slack / hold slack, every mode and corner | not negative | +22.1 ps / +9.4 ps | +22.1 ps / +9.4 ps | +22.1 ps / +9.4 ps | +22.2 ps / +9.4 ps | +22.2 ps / +9.4 ps | release |
| Changed paths (1.3, 1.4) | not negative | least +23.3 ps (FF hold, new scan link), +9,662.9 ps setup in shift at SS | least +21.1 ps (FF hold, clock leaf), +133.5 ps setup at SS | n/a | n/a | n/a | `make eco3-paths`, `make eco2-paths` |
| Per-lane window spread, SS and FF | within 60 ps | 3.7 ps worst (SS) | 3.7 ps worst (SS) | 3.7 ps | 3.7 ps | 3.7 ps | checks `check-window`; hand-off skew script |
| tclk insertion to capture flops | at most 120 ps | 43.8 ps (SS) | 43.8 ps (SS) | 43.8 ps | 43.8 ps | 43.8 ps | checks `check-window` |
| Tile-port window in the timing model | setup + hold within 400 ps | 161.2 ps worst (SS) | 161.2 ps worst (SS) | 161.2 ps | 161.2 ps | 161.2 ps | hand-off `handoff-window` |
| Timing model in context | within 5 ps of the block-level run | every port within 1.5 ps at SS and 0.9 ps at FF | missed by one port: `stream_data[60]` SS hold 5.2 ps better in context; every other port within 5 ps | passed | passed | passed | hand-off `handoff-context`; runs/handoff_models.rst |
| cclk skew | within 80 ps | 30.7 ps SS, 21.9 ps FF | 30.7 ps SS, 21.9 ps FF | 30.6 ps, 21.9 ps | 30.6 ps, 21.9 ps | 30.7 ps, 22.0 ps | checks `check-skew` |
| cclk insertion | at most 350 ps | 307.1 ps SS, 186.5 ps FF | 307.1 ps SS, 186.5 ps FF | 307.0 ps, 186.5 ps | 307.0 ps, 186.5 ps | 307.0 ps, 186.5 ps | checks `check-skew` |
| Clock slew at registers, TT | at most 60 ps | 28.4 ps | 28.4 ps | 28.3 ps | 28.2 ps | 23.7 ps | release |
| SLVT share | at most 25% of cells | 5.9% | 5.9% | 5.9% | 5.9% | 6.0% | checks `check-slvt` |
| Static IR drop per rail | at most 2% | 1.77% VDD, 1.41% VSS | 1.77% VDD, 1.41% VSS | 1.76%, 1.40% | same | same | release |
| Power, workload at TT | none | 47.1 mW | 47.1 mW (the workload run now has a LOSSLESS window) | 46.5 mW | 46.5 mW | 46.4 mW | release |
| Decision latency | 5 cycles, or 1 after the previous pass | worst 4 and 1 | worst 4 and 1 | 4 and 1 | 4 and 1 | 4 and 1 | checks `check-latency` |
| DRC | no marker beyond a stock block's | 0 in the judged rules; two draws judged 84 of 231 windows, both that hold the change | 0 in the judged rules; six draws judged 156 of 231 windows, all 21 that hold the change | 0; 204 of 231 windows over 18 draws | 0; 143 of 231 windows over five draws | 0; 124 of 231 windows over four draws | release and `make eco3-drc-seeds`; runs/eco3.rst, runs/eco2.rst, runs/spares.rst, runs/eco1.rst, runs/drc_draws.rst |
| LVS, routing | clean | clean; 0 router markers, 0 opens or shorts | clean; 0 router markers, 0 opens or shorts | clean | clean | clean | release |
| Scan shift through every chain | passes | 8 of 8 chains, chain 3 with 2,484 flops and the LOSSLESS flop; 65 spare flops in none; capture check passes | 8 of 8 chains; the LOSSLESS flop and 65 spare flops are in none | 8 of 8 | 8 of 8 (chain 3 with 2,483 flops) | 8 of 8 | checks `check-scan`, `check-capture` |
| Control outputs known after reset | none unknown | 0 unknown, RTL and netlist | 0 unknown, RTL and netlist | 0 | 0 | 0 | checks `check-x` |
| Starting utilization | 52% | 52.2% at the floorplan, 62.0% placed | 52.2% at the floorplan, 62.0% placed | same | 52.2%, 61.6% | 52.2%, 61.3% | checks `check-utilization` |

Timing through the SRAMs rests on their typical-only views with a 10%
derate, and SRAM power and the IR drop on the powers that the
specification states, so those figures are estimates. The sign-off rtl
check proves all but 137 of 39,505 compare points of release 1.4's
netlist (313 of release 1.3's); those rest on 20,000 random cycles. The
two lines that coverage misses take a dropped-tile counter's carry into its
upper bytes, which needs 256 drops of one lane and so comes in no bench
run; the register-file unit bench covers them.

Open, each with its record:

- Mutants 21 and 109 survive the sign-off's mutant check, as in release
  1.0, since no port can observe either. The property checkers of release
  1.4's bench catch both in every run, but the sign-off's bench may not
  reach inside the design and its mutant runs drop assertions, so they
  cannot count there (runs/mutant_survivors.rst).
- The scan capture check's list of flops that capture an unknown value
  depends on the load pattern, it takes every SRAM output as unknown, and
  it pulses every clock port at once; a capture of one domain at a time was
  not simulated (runs/eco3.rst).
- DRC: on release 1.4 the whole run's draw and seed 8 judged 84 of the 231
  windows, both that hold a changed wire among them, with no marker in the
  judged rules (runs/eco3.rst). On release 1.3 six draws judged 156
  windows, all 21 that hold a used spare cell or a changed wire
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
  every stage after placement of all five releases, and is left for a full
  rebuild. The place-and-route timer's lower FF delays (up to 25.7 ps on
  some complex cells) come from a correction for gate inputs that share one
  signal; it errs on the safe side for hold and setup, and left no path
  below the repair margin (tools/back_end.rst).
- The timing models' reset and credit arcs hold no clock insertion, so they
  are right only under the hand-off SDC's 0.9 ns bounds. The TT model and
  SDC are not checked in context (doc/integration.rst,
  runs/handoff_models.rst).
- The SRAM macros have no layout in the kit; the chip's GDS merge must
  supply it.

The RTL of release 1.0 changed once after the freeze (86579f2, a lost
credit found by a directed case of the core_reset run). Releases 1.1 and
1.3 change it only through their patches, and releases 1.2 and 1.4 not at
all.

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
with lock, design and bench of its configuration, lock, design and bench
of release 1.4's configuration with the bench's property checkers and their
planted mutants, the flow through placement with the floorplan and scan
check, equivalence of the placed netlist with the RTL, and the sign-off
command's early run on the placed design: 10 steps, all passed, in 474 s on a
fresh clone of 0bfe38c with an empty HOME and FLOW_HOME unset, beside the
release run of release 1.4 (eco3-function took 29 s).

| Target | Result |
|---|---|
| `make` | the five releases' GDS and hand-off views with their checks (`make gds`, `make handoff`, `make handoff-eco1`, `make handoff-spares`, `make handoff-eco2`, `make handoff-eco3`) |
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | release 1.0's flow stage by stage, into `build/flow` |
| `make eco1`, `eco1-gds` | the ECO on release 1.0's routed database, into `build/eco1` |
| `make spares`, `spares-gds`, `picture-spares` | the spare cells on release 1.1's routed database, into `build/spares`, and their picture |
| `make eco2`, `eco2-gds`, `eco2-layers`, `eco2-paths`, `picture-eco2` | the metal-only change on release 1.2's final DEF, into `build/eco2`, the GDS layers that differ from release 1.2's, the worst paths through the changed nets at SS and FF, and the picture |
| `make eco3`, `eco3-gds`, `eco3-layers`, `eco3-paths`, `picture-eco3`, `eco3-drc-seeds` | the scan link change on release 1.3's final DEF, into `build/eco3`, the GDS layers that differ from releases 1.3 and 1.2, the changed nets and scan links at SS and FF in both modes, the picture, and the DRC draw that judges the change's other window |
| `make handoff`, `handoff-eco1`, `handoff-spares`, `handoff-eco2`, `handoff-eco3` | GDS, LEF, Liberty and SPEF per corner, netlist, stand-alone SDC per mode and corner, pin order and the per-lane skew script of release 1.0 (`build/handoff`), 1.1 (`build/eco1/handoff`), 1.2 (`build/spares/handoff`), 1.3 (`build/eco2/handoff`) or 1.4 (`build/eco3/handoff`), each view checked |
| `make signoff` | release 1.4 from a clean checkout: releases 1.0 to 1.3, the change, the whole sign-off run of its configuration (`SIGNOFF_FLAGS=--release` or `--record`), the views with the context, skew and damaged-input checks and the LEF against release 1.2's, the project's own checks with the scan capture and property checks, the damaged copies of the spare, scan and property checks, the changed GDS layers and the changed paths |
| `make signoff-eco2`, `signoff-spares`, `signoff-eco1`, `signoff-base` | the same for releases 1.3, 1.2, 1.1 and 1.0 |
| `make checks`, `checks-eco1`, `checks-spares`, `checks-eco2`, `checks-eco3` | the project's own checks on each layout |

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
| `signoff/` | sign-off configurations of the five releases, locked limits, pending items |
| `eco/` | the RTL, model and bench patches of releases 1.1, 1.3 and 1.4 |
| `runs/` | run table and records |
