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

![Layout of release 2.0: SRAM macros, placed cells and the cclk trunk, with the power grid and signal wiring hidden; written by make picture](runs/voghera_enc_layout.png)

This is **release 2.0**, a full-layer revision of release 1.4 for power,
and the block is **signed off**. It has release 1.4's function, ports, pins,
outline, clocks, modes and port budgets, and takes 23.0 mW on the
workload against release 1.4's 47.1 mW (goal 27 mW), 9.4 mW of it
outside the SRAM macros (goal 11.5 mW). On a clean checkout of commit 67a253a with an
empty build folder, `make signoff SIGNOFF_FLAGS=--release` built the block
from synthesis to GDS, ran the whole sign-off with the release bars, which
ended in SIGNOFF PASS with every goal met, wrote the hand-off views and
passed every view check, the pins against release 1.4's and the project's
own checks on that layout with that run's extracted parasitics, in 1,725 s
(runs/release_2_0.rst). The block is flat,
so the sign-off command's own timing is its flat timing. The views and how
to use them are in the integration notes (doc/integration.rst).

## Release 2.1, the 1.25 GHz grade (in progress, not signed off)

Main now holds the work towards release 2.1: one layout signed off twice,
as level `voghera_enc` with cclk at 1.11 GHz and as level
`voghera_enc_1250` with cclk at 1.25 GHz (0.8 ns), with the same function,
ports, pins, outline and port budgets (specification, Grades). The layout
is built at 1.25 GHz; the functional constraints take the grade from
`CCLK_GRADE`. The image coder's products have deeper pipelines and
every clock gate has a known enable in scan capture. Release 2.0 stays
buildable from commit 67a253a.

Whole runs of both levels at commit de5b137, which also had the stream
output of design review R16, passed every check but one (runs/speed.rst): SIGNOFF FAIL at both levels on the clocks check, tclk0's
port skew at SS 127.8 ps against 125 ps. Setup +40.1 ps at 1.25 GHz and
+114.4 ps at 1.11 GHz, hold +12.6 ps, 24.822 mW (11.146 mW outside the
macros) at 1.25 GHz and 23.963 mW (10.367 mW) at 1.11 GHz. Open for
release 2.1:

- tclk0 port skew at SS: 127.8 ps against 125 ps in de5b137's layout,
  115.5 ps in main's (`--only clocks,slack` at 1.25 GHz, which passed
  with setup +34.5 ps and hold +10.5 ps). Lane 0's clock gates arrive
  about 37 ps after lane 1's, and the flow does not bound that yet.
- The stream output of review R16 (`stream_ready` on the 73 port
  registers only, a three-entry skid behind them) left the RTL again
  after those runs: the project's equivalence check of the placed netlist
  (`make equiv`) ended undecided on it, in 770 s and again with the
  resets named after 1,800 s, while it passes in about two minutes
  without it. Main's stream output is release 2.0's.

Main's layout (RTL of commit 2ef19f8) has a whole run with `--record` of
the 1.25 GHz level: **SIGNOFF PASS voghera_enc_1250**, 28 checks, setup
+34.5 ps, hold +10.5 ps, 24.896 mW and 11.224 mW outside the macros,
IR 0.82%, mutants 27 of 30 (survivors 3, 18 and 22, listed in
runs/speed.rst), tclk0 port skew 115.5 ps against 125 ps. The same
layout's whole run with `--record` of the 1.11 GHz level gave **SIGNOFF
PASS voghera_enc**, 28 checks, setup +118.4 ps, hold +10.5 ps, 24.038 mW
and 10.445 mW outside the macros, mutants 28 of 30 (survivors 18 and 22).
The causes of both levels' survivors are in the run record Surviving
mutants, section Release 2.1. The own and hand-off checks on this layout
and a clean-checkout release run are open.
- Main's layout predates the image coder's trimmed stages (commits
  7863c7f to ee8a725), which take the starting utilization from 53.0% to
  52.3% of the core against the plan's 52% +-1 point (check
  `check-utilization` after `make place`), as the section "Image coder
  stages at placement" of the 1.25 GHz grade's run record gives. No
  sign-off run has been made on the layout they give.
- No release run from a clean checkout has been made, the DRC windows
  have not been planned on this layout, and the targets table below
  still gives release 2.0's figures.

## The power revision

Release 1.4's workload power was 47.1 mW, half of it in the SRAMs' clock
pins, which were clocked every cycle while each macro is enabled in 4 to
26% of them. Three changes cut it (runs/power.rst, and the specification's
Power section for the budget):

- Each SRAM wrapper clocks its macro through a clock gate enabled by the
  macro's `ce_in` and held open by `test_mode`. The clock tree stage places
  each gate beside its macro's clock pin and hangs it on the leaf that
  brings the macro nearest its data partners. The eight clock pins take
  3.6 mW against 23.9 mW.
- Synthesis gates the clock of every group of eight or more registers that
  share a load enable. The enable is the condition under which the group
  takes a new value, so every synchronous reset that the group obeys opens
  its gate (design review R11). The scan swap gives these gates
  `scan_enable` as test enable.
- The palette coder, the bit packers, the tile reader, the buffer manager
  and the image coder load their data registers only with the valid bit of
  their data, never on a tile's class or a buffer's state (R13). 1,680
  registers so take a sixth to a third of their former clock edges.

A gate with 12 registers or fewer within 20 um drives them directly as an
ICGx2; every other gate gets a tree of its own. The cclk registers clocked
every cycle fell from 4,348 of 12,186 to 765.

The base of the release is release 1.4 in ordinary form: the changes of
releases 1.1 and 1.3 are written into the RTL (`DROPPED_TILES0/1`, and
`CTRL.LOSSLESS` as a register of the register file in a scan chain like
any other), the bench is release 1.4's as locked, and one flow builds the
block from synthesis to GDS. The flow places release 1.2's spare groups
itself (32 groups of 21 cells, every placed cell within 30 um of a whole
group), balances the scan chains, and its two-corner stages read a copy of
the SS RVT SIMPLE library with the unconditional XOR2 and XNOR2 arcs that
the FF library has (`flow/liberty_arcs.py`), so hold repair sees what
sign-off times. That base's whole sign-off run took 47.7 mW and passed
every check but the power goals and the record.

## Releases

Each release is built from its own commit: on a clean checkout with an
empty build folder, the command below rebuilds it and runs its whole
sign-off. Releases 1.0 to 1.4 are all built from 11a8a45, where each
change is a patch or a stage on the previous release's database.

| Release | Change | Commit | Command | Release run |
|---|---|---|---|---|
| 2.0 | power revision, every layer | 67a253a | `make signoff` | runs/release_2_0.rst |
| 1.4 | LOSSLESS register joins a scan chain, metal only | 11a8a45 | `make signoff` | runs/release_1_4.rst (0bfe38c) |
| 1.3 | `CTRL.LOSSLESS` from spare cells, metal only | 11a8a45 | `make signoff-eco2` | runs/release_1_3.rst (3608320) |
| 1.2 | 33 groups of spare cells | 11a8a45 | `make signoff-spares` | runs/release_1_2.rst (987b315) |
| 1.1 | functional ECO, `DROPPED_TILES0/1` | 11a8a45 | `make signoff-eco1` | runs/release_1_1.rst (3f5efc5) |
| 1.0 | first tape-out | 11a8a45 | `make signoff-base` | runs/release.rst (48191ad) |

These builds of releases 1.0 to 1.4 were not run again for release 2.0.
The integration notes give what each release changed for the chip.

## Targets

"Release" is the release run of release 2.0 (runs/release_2_0.rst);
"checks" is the project's own checks inside it, with its extracted
parasitics, and "hand-off" the view checks of that run. Release 1.4's
column repeats its release run (runs/release_1_4.rst). The base is release
1.4 in ordinary form before any power change (runs/power.rst).

| Target | Limit | Release 2.0 | Release 1.4 | Run |
|---|---|---|---|---|
| Power, whole workload, func at TT | at most 27 mW | 22.956 mW (base 47.681) | 47.1 mW | release `goals` |
| Power outside the SRAM macros | at most 11.5 mW | 9.362 mW (base 13.809) | 13.3 mW | release `goals` |
| Workload run | at least 32,000 ns | 32,259 ns | 32,259 ns | release `goals` |
| Throughput, both lanes | at least 1055 Mpixel/s | 1061.2 (1060.9 with LOSSLESS set) | 1061.2 (1060.9) | release, bench `+test=workload` |
| Bench runs, coverage | all pass; 90% lines and branches | 12 of 12; 99.86% and 99.84%; the property checkers pass all 12 runs | 12 of 12; 99.85% and 99.82% | release; checks `check-properties` |
| Gate-level runs | all pass | 24 of 24 (synthesized and routed netlists, 12 runs each) | 24 of 24 | release `gatesim` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; survivor 21, which the property checkers catch | 29 of 30, 19 of 20 | release; runs/mutant_survivors.rst |
| Cells | at most 96,000 (plan 48,000) | 40,535 synthesized, 50,272 placed | 42,330, 51,097 | release |
| Outline (die area goal) | at most 21,551 um2 | 21,550 um2 (die 321.84 x 66.96 um) | same | release |
| Pins | release 1.4's | the pin order file equals release 1.4's; 282 LEF pin shapes equal | n/a | hand-off `handoff-pins-check` |
| Setup slack / hold slack, every mode and corner | not negative | +24.1 ps / +11.7 ps | +22.1 ps / +9.4 ps | release |
| Per-lane window spread, SS and FF | within 60 ps | 3.1 ps worst (SS) | 3.7 ps | checks `check-window`; hand-off skew script |
| tclk insertion to capture flops | at most 120 ps | 43.7 ps (SS) | 43.8 ps | checks `check-window` |
| Tile-port window in the timing model | setup + hold within 400 ps | 161.1 ps worst (SS) | 161.2 ps | hand-off `handoff-window` |
| Timing model in context | within 5 ps of the block-level run | every port within 1.4 ps at SS and FF | within 1.5 ps (SS), 0.9 ps (FF) | hand-off `handoff-context` |
| cclk skew | within 80 ps | 29.4 ps SS, 25.9 ps FF | 30.7 ps, 21.9 ps | checks `check-skew` |
| cclk insertion | at most 350 ps | 318.3 ps SS, 193.2 ps FF | 307.1 ps, 186.5 ps | checks `check-skew` |
| Clock slew at registers, TT | at most 60 ps | 32.2 ps | 28.4 ps | release `clocks` |
| Clock buffers and gates | fewer buffers than release 1.4 where the tree allows | 1,209 buffers, 656 gates (base 1,240 and 84) | 1,182, 84 | runs/power.rst |
| SLVT share | at most 25% of cells | 5.6% | 5.9% | checks `check-slvt` |
| Static IR drop per rail | at most 2% | 0.70% VDD, 0.66% VSS | 1.77%, 1.41% | release `ir` |
| Decision latency | 5 cycles, or 1 after the previous pass | worst 4 and 1 | 4 and 1 | checks `check-latency` |
| DRC | no marker beyond a stock block's | 0 in the judged rules; the whole run's draw and seeds 59, 49, 40, 6 and 16 judge every window that holds an SRAM clock gate | 0 | release; runs/release_2_0.rst |
| LVS, routing | clean | clean; 0 router markers, 0 opens or shorts | clean | release |
| Scan shift through every chain | passes | 8 of 8 chains, cclk chains of 2,430 and 2,431 flops; capture check passes with every clock and each alone | 8 of 8 | checks `check-scan`, `check-capture` |
| Control outputs known after reset | none unknown | 0 unknown, RTL and netlist | 0 | checks `check-x` |
| Starting utilization | 52% | 51.7% at the floorplan, 61.5% placed | 52.2%, 62.0% | checks `check-utilization` |
| Spare reach | every placed cell within 30 um of a whole group | 27.22 um; 32 groups | 28.49 um; 33 groups | checks `check-spares` |

Timing through the SRAMs rests on their typical-only views with a 10%
derate, and SRAM power and the IR drop on the powers that the
specification states, so those figures are estimates. The SRAM part of the
power saving (20.3 mW) rests on the macros' views charging every clock
edge alike; a compiled SRAM that charges an idle edge less would save less.

Open, each with its record:

- The clock buffers (1,209) are 27 more than release 1.4's 1,182. Fewer
  came only with clock gates driving registers spread too far, which broke
  the 60 ps clock slew limit (runs/power.rst).
- Mutant 21 survives the sign-off's mutant check, as in every release,
  since no port can observe it. The property checkers of the bench catch it
  in every run, but the sign-off's bench may not reach inside the design
  and its mutant runs drop assertions (runs/mutant_survivors.rst). No
  mutant of a clock gate's enable was drawn in this run (design review
  R14).
- The scan capture check takes every SRAM output and every synchronizer as
  unknown after a load, and its list of flops that capture an unknown
  depends on the load pattern. Synthesis's clock gates take some enables
  from the synchronizers, so 98 of their flops see an unknown clock at a
  capture; the test program must mask them or set the synchronizers first
  (runs/release_2_0.rst).
- DRC: the windows that no draw reaches, most of them over the SRAM
  macros, were not checked (runs/release_2_0.rst).
- The unused spare cells' stuck-at faults cannot be tested: their inputs
  are tied and their outputs open (doc/integration.rst).
- The timing models' reset and credit arcs hold no clock insertion, so they
  are right only under the hand-off SDC's 0.9 ns bounds. The TT model and
  SDC are not checked in context (doc/integration.rst).
- The SRAM macros have no layout in the kit; the chip's GDS merge must
  supply it.

`TRANSFORM_WIDTH` was set to 2 after the first synthesis: 41,937 cells at
width 2 against 40,754 at width 1, and 44,456 cells at placement, the
nearest to the planned 48,000 with the throughput goal met.

## RTL freeze

The RTL of release 1.0 was frozen at commit c1d20e5, and release 2.0's RTL
changes only for the power revision and the changes of releases 1.1 and
1.3, each named in its commit.

## Using it

The test command is `make ci`, which CI runs through `.ci/run`: the
model's self-check, the unit benches, the sign-off command's lock, design,
bench, coverage and mutant checks, the bench's property checkers with
their planted mutants, the flow through placement with the floorplan and
scan check, equivalence of the placed netlist with the RTL, and the
sign-off command's early run on the placed design: 7 steps, all passed,
in 402 s on a fresh clone of 9c4a564 with an empty HOME and FLOW_HOME unset
(function took 175 s).

| Target | Result |
|---|---|
| `make` | the GDS and the hand-off views with their checks (`make gds`, `make handoff`) |
| `make synth`, `place`, `cts`, `route`, `spares`, `final`, `gds` | the flow stage by stage, into `build/flow` |
| `make picture`, `picture-spares` | the layout picture and the spare groups' picture |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, stand-alone SDC per mode and corner, pin order and the per-lane skew script, into `build/handoff`, each view checked |
| `make signoff` | from a clean checkout: the whole sign-off run (`SIGNOFF_FLAGS=--release` or `--record`), the views with the context, skew and damaged-input checks and the pins against release 1.4's, the project's own checks with the spare, scan capture and property checks, the damaged copies of the spare, scan and property checks, and the power breakdown |
| `make checks` | the project's own checks on the latest layout |
| `make power-breakdown` | the power of a sign-off run by class, unit, SRAM enable and register clock |
| `make drc-seeds` | the DRC draws that, with the whole run's, judge every window that holds an SRAM clock gate |
| `make change CHANGE_CONFIG=...` | a metal-only change on the final DEF, into `build/change`, with `change-gds` and `change-layers` |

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
| `tb/` | top-level testbench, its property checkers, and unit benches |
| `model/` | bit-exact reference model and the test case generator |
| `tests/cases/` | generated test cases, and release 1.4's pins for the hand-off check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, spare, metal-only change and hand-off stages |
| `checks/` | the project's own checks |
| `tools/` | everything that names a tool: make include, synthesis script, notes |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
