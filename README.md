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

![Layout: SRAM macros, placed cells and the cclk trunk, with the power grid and signal wiring hidden](runs/voghera_enc_layout.png)

This is **release 1.0**, and the block is **signed off**. On a clean
checkout of commit 48191ad with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt the layout, ran the whole sign-off run
with the release bars, which ended in SIGNOFF PASS, wrote the hand-off views
and passed their checks, and passed the project's own checks on the same
layout with that run's extracted parasitics (runs/release.rst).
`signoff/pending` is empty. The block is flat, so the sign-off command's own
timing is its flat timing. The views and how to use them are in the
integration notes (doc/integration.rst).

## Targets

"Release" is that run, on the layout of commit 48191ad; "checks" is `make
checks` inside it, with its extracted parasitics. "Record" is the whole run
of `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 2f9f9d8,
whose layout is the same byte for byte, and "hand-off" the view checks of
either run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, both lanes | at least 1055 Mpixel/s | 1061.2 | release, bench `+test=workload` |
| Bench runs, coverage | all pass; 90% lines and branches | 12 of 12; 100% and 100% | release |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 21 and 109 cannot be seen at a port | release; runs/mutant_survivors.rst |
| Cells | at most 96,000 (plan 48,000) | 41,754 synthesized, 49,992 placed | release |
| Outline (die area goal) | at most 21,551 um2 | 21,550 um2 (die 321.84 x 66.96 um, core 317.52 x 62.64 um) | release |
| Setup slack / hold slack, every mode and corner | not negative | +22.2 ps / +9.4 ps | release |
| Hold at SRAM inputs, FF | not negative; repair aims 15 ps above the rest (plan) | +30.5 ps (elsewhere +12.8 ps) | runs/clock_structure.rst |
| Per-lane window spread, SS and FF | within 60 ps | 3.7 ps worst (SS) | checks `check-window`; hand-off skew script 3.7 ps |
| tclk insertion to capture flops | at most 120 ps | 43.8 ps (SS) | checks `check-window` |
| Tile-port window in the timing model | setup + hold within 400 ps | 161.2 ps worst (SS) | hand-off `handoff-window` |
| cclk skew | within 80 ps | 30.7 ps SS, 22.0 ps FF | checks `check-skew` |
| cclk insertion | at most 350 ps | 307.0 ps SS, 186.5 ps FF | checks `check-skew` |
| Clock slew at registers, TT | at most 60 ps | 23.7 ps | release |
| SLVT share | at most 25% of cells | 6.0% | checks `check-slvt` |
| Static IR drop per rail | at most 2% | 1.76% VDD, 1.40% VSS | release |
| Decision latency | 5 cycles, or 1 after the previous pass | worst 4 and 1 | checks `check-latency` |
| DRC | no marker beyond a stock block's | 0 in the judged rules; 124 of 231 windows over four draws | release; runs/drc_draws.rst |
| LVS, routing | clean | clean; 0 router markers, 0 opens or shorts | release |
| Scan shift through every chain | passes | 8 of 8 chains | checks `check-scan` |
| Control outputs known after reset | none unknown | 0 unknown, RTL and netlist | checks `check-x` |
| Starting utilization | 52% | 52.2% at the floorplan, 61.3% placed | checks `check-utilization` |

Timing through the SRAMs rests on their typical-only views with a 10%
derate, and SRAM power and the IR drop on the powers that the
specification states, so those figures are estimates. The sign-off rtl
check proves all but 312 of 39,298 compare points; those rest on 20,000
random cycles.

Open, each with its record:

- Mutants 21 and 109 survive. No port can observe either, as shown in
  runs/mutant_survivors.rst, so they stay listed.
- The kit's DRC deck has judged 124 of the die's 231 windows over four
  draws; the other 107 were not checked (runs/drc_draws.rst).
- The timing model times the credit outputs tighter than their bound and
  the reset inputs optimistically, and the hand-off SDC's port slacks can
  differ from the sign-off's by a few ps, because it fixes one reference
  register for all corners (doc/integration.rst).
- The SRAM macros have no layout in the kit; the chip's GDS merge must
  supply it.

The RTL changed once after the freeze (86579f2, a lost credit found by a
directed case of the core_reset run).

`TRANSFORM_WIDTH` was set to 2 after the first synthesis: 41,937 cells at
width 2 against 40,754 at width 1, and 44,456 cells at placement, the
nearest to the planned 48,000 with the throughput goal met.

## RTL freeze

The RTL is frozen at commit c1d20e5. From there it changes only for a
reason from a report, a review or a failing test, named in the commit.

## Using it

The test command is `make ci`, which CI runs through `.ci/run`: the
model's self-check, the unit benches, the sign-off command's lock, design,
bench, coverage and mutant checks, the flow through placement with the
floorplan and scan check, equivalence of the placed netlist with the RTL,
and the sign-off command's early run on the placed design (13 minutes on a
fresh clone of 2f9f9d8 with an empty HOME).

| Target | Result |
|---|---|
| `make` | the GDS and the hand-off views with their checks (`make gds`, `make handoff`) |
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | the flow stage by stage, into `build/flow` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDC, pin order and the per-lane skew script, into `build/handoff`, each view checked |
| `make signoff` | from a clean checkout: the layout, the whole sign-off run (`SIGNOFF_FLAGS=--release` or `--record`), the views with the context and skew checks, then the project's own checks |
| `make checks` | the project's own checks |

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off stages |
| `checks/` | the project's own checks |
| `tools/` | everything that names a tool: make include, synthesis script, notes |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
