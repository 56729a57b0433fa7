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

The block is **signed off**: the whole sign-off run on the layout of
commit 86579f2 ended in SIGNOFF PASS (runs/signoff_final.rst), and the
project's own checks passed on the same layout with its extracted
parasitics. `signoff/pending` is empty. The block is flat, so the sign-off
command's own timing is its flat timing.

## Targets

"Sign-off" is the whole run `signoff run signoff/voghera_enc.toml -j 6
--record` on the layout of commit 86579f2, runs/signoff_final.rst.
"Checks" is `make checks` on the same layout with that run's extracted
parasitics. Later commits change only documents.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, both lanes | at least 1055 Mpixel/s | 1061.2 | sign-off, bench `+test=workload` |
| Bench runs, coverage | all pass; 90% lines and branches | 12 of 12; 100% and 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | pass, 3 survivors | sign-off |
| Cells | at most 96,000 (plan 48,000) | 41,754 synthesized, 49,727 routed | sign-off size; checks |
| Setup WNS at placement, SS | within about 45 ps | -28.4 ps (44,300 cells placed) | flow `make place` (runs/placed.rst has the first, -19.5 ps) |
| Setup slack / hold slack, every mode and corner | not negative | +28.5 ps / +4.0 ps | sign-off |
| Per-lane window spread, SS and FF | within 60 ps | 3.7 ps worst (SS) | checks `check-window` |
| tclk insertion to capture flops | at most 120 ps | 43.8 ps (SS) | checks `check-window` |
| cclk skew | within 80 ps | 34.5 ps SS, 21.8 ps FF | checks `check-skew` |
| cclk insertion | at most 350 ps | 311.2 ps SS, 186.2 ps FF | checks `check-skew` |
| SLVT share | at most 25% of cells | 5.9% | checks `check-slvt` |
| Static IR drop per rail | at most 2% | 1.76% VDD, 1.40% VSS | sign-off |
| Decision latency | 5 cycles, or 1 after the previous pass | worst 4 and 1 | checks `check-latency` |
| DRC | no marker beyond a stock block's | 0 in the judged rules, on 47 of 231 windows | sign-off |
| LVS, routing | clean | clean; 0 router markers, 0 opens or shorts | sign-off |
| Scan shift through every chain | passes | 8 of 8 chains | checks `check-scan` |
| Control outputs known after reset | none unknown | 0 unknown, RTL and netlist | checks `check-x` |
| Starting utilization | 52% | 52.2% (core 317.52 x 62.64 um, 19,889 um2; die 321.84 x 66.96 um, 21,550 um2) | checks `check-utilization` |

Timing through the SRAMs rests on their typical-only views with a 10%
derate, and SRAM power and the IR drop on the powers that the
specification states, so those figures are estimates. The sign-off rtl
check proves all but 315 of 39,298 compare points; those rest on 20,000
random cycles.

Known gaps, each in the run records: three surviving mutants are not yet
analysed (runs/signoff_final.rst), and the DRC deck ran on 47 of the
die's 231 windows, as the sign-off command draws them. The RTL changed
once after the freeze (86579f2, a lost credit found by a directed case of
the core_reset run).

`TRANSFORM_WIDTH` was set to 2 after the first synthesis: 41,937 cells at
width 2 against 40,754 at width 1, and 44,456 cells at placement, the
nearest to the planned 48,000 with the throughput goal met.

## RTL freeze

The RTL is frozen at commit c1d20e5. From there it changes only for a
reason from a report, a review or a failing test, named in the commit.

## Using it

The test command is `make ci`, which CI runs through `.ci/run`: the
model's self-check, the unit benches, the sign-off command's lock, design,
bench and mutant checks, the flow through placement with the floorplan and
scan check, equivalence of the placed netlist with the RTL, and the
sign-off command's early run on the placed design (about 15 to 20 minutes).

| Target | Result |
|---|---|
| `make` | the GDS and the hand-off views (`make gds`, `make handoff`) |
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | the flow stage by stage, into `build/flow` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order and the per-lane skew script, into `build/handoff` |
| `make signoff` | the whole sign-off run, then the project's own checks |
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
