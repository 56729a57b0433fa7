# Voghera-ENC

Voghera-ENC is the screen-content tile encoder of a dual-head KVM extender
chip. It takes changed 16x16 tiles of 24-bit RGB from two DDR capture lanes
and codes each tile as one color, palette runs with Exp-Golomb lengths,
baseline DCT (4:2:0, exact 8x8 transform, reciprocal quantization,
run/size Huffman) or raw, whichever is shortest for its class. Coded tiles
leave on a 64-bit valid/ready stream; registers and the coding tables sit
behind a 32-bit AHB-Lite slave. It is one flat ASAP7 block, `voghera_enc`,
with eight SRAM macros and `TRANSFORM_WIDTH` = 2, closed at SS (0.63 V,
100 C) at two grades of the core clock: 1.25 GHz and 1.11 GHz.

![Layout of releases 2.3 and 2.4: SRAM macros, placed cells and the cclk trunk, with the power grid and signal wiring hidden; written by make picture](runs/voghera_enc_layout.png)

This is **release 2.4**, release 2.3's layout with every clock
uncertainty on a pin naming both setup and hold, and both levels pass
their whole sign-off runs with the release bars, from a clean checkout of
commit ad3cc38: SIGNOFF PASS `voghera_enc_1250` (setup +28.0 ps, hold
+9.0 ps) and SIGNOFF PASS `voghera_enc` (setup +122.5 ps, hold +9.0 ps),
with every other step of `make signoff` passing (runs/release_2_4.rst). The views and how to use them are in the
integration notes (doc/integration.rst).

## Release 2.4

- The functional constraints give the pins that carry the lane clocks'
  duty uncertainty (175 ps of setup on the clock pins of 666 registers
  and clock gates) the clocks' 10 ps of hold uncertainty as well, so that
  every clock uncertainty on a pin names both sides; the hand-off SDC
  files carry both. Hold repair's wider margin on the SRAM clock pins
  comes with each pin's setup uncertainty beside it.
- The timer used here already gave those pins their clock's value for the
  side left out, so the flow rebuilds release 2.3's layout byte for byte,
  and every figure of the sign-off runs and the project's checks is the
  same. Against release 2.3 only the functional SDC files of the hand-off
  change (runs/release_2_4.rst).

## Release 2.3

- A lane's cclk side leaves reset only after its tclk side has taken the
  reset. The cclk copy of each lane reset falls through its own
  synchronizer, as before, and is held low until the lane's tclk copy,
  seen in cclk through a second synchronizer, has been low and is high
  again; it rises on the third rising cclk edge after the tclk copy. The
  shortest lane reset in mid-tile leaves no stale FIFO word, no taken
  buffer and no third credit (unit bench `lane_reset_tb`, specification,
  Resets of one domain).
- `cclk_rst_n` must be held for 8 tclk cycles and over three rising hclk
  edges, so that the AHB slave drops a pending request before the cclk
  domain leaves reset at any hclk frequency (interface, Resets). An access
  still pending on the third rising hclk edge after the fall ends with
  ERROR.

## Release 2.2

- Every synchronized copy of `cclk_rst_n` and of the lane resets samples
  the assertion as it samples the release, so it falls on the second
  rising edge of its own clock after the input and the domain's registers
  take their reset on the third. `hclk_rst_n` keeps its asynchronous
  clear, because the AHB master leaves its transfer as soon as HRESETn
  falls (specification, Clocks, resets and modes).
- A coded tile of 0 bits leaves as one word with the first and last
  sideband bits set.
- The paths from the falling to the rising edge of each lane clock are
  timed at 55% high (125 ps more setup uncertainty), and `check-duty`
  holds them.
- The lane trees are built after the gated branches.

## Release 2.1

The flow implements the block at 1.25 GHz, and the functional constraints
take the grade from `CCLK_GRADE`. Against release 2.0 (runs/speed.rst):

- The image coder's products take more stages: colour conversion one
  cycle, the row pass one and the column pass two. A stage is cut only
  where the placed timing at 1.25 GHz needs it, after a carry-propagate
  add where one fits, and a partial bit that is zero for every input gets
  no register, so the starting utilization is 52.3% against the plan's
  52% +-1 point.
- Each lane's FIFO, write side and clock gates are placed in the west
  band of the lane's half, behind the capture column, and the clock stage
  stops when a lane's registers see their clock over more than 100 ps at
  SS. tclk0's port skew at SS went from 115.5 to 62.3 ps and tclk1's from
  80.6 to 64.2 ps, against 125 ps. Each lane reset has three delay
  buffers.
- Every clock gate has a known enable in scan capture: with `test_mode`
  high the logic behind the synchronizers that feed gate enables reads
  fixed values, so no flop sees an unknown clock edge in a capture. The
  register file's tile counters count by bytes, so their carry is one
  wide AND.
- The hand-off has Liberty models and functional SDC for each grade, and
  the timing models are checked in a chip context at SS, TT and FF.

The stream output of design review R16 (`stream_ready` on the port
registers only, with a skid behind them) was laid out in one build, whose
whole runs passed every check but the lane clocks, but the project's
equivalence check of the placed netlist could not decide it, so release 2.1 ships release 2.0's stream output, which
closes at 1.25 GHz with +26.8 ps on its worst path (`stream_ready` to the
stream port registers).

## The power revision (release 2.0)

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
| 2.4 | both sides of every pin clock uncertainty, functional SDC only | ad3cc38 | `make signoff SIGNOFF_FLAGS=--release` | runs/release_2_4.rst |
| 2.3 | lane reset order, every layer | 3c3854d | `make signoff SIGNOFF_FLAGS=--release` | runs/release_2_3.rst |
| 2.2 | reset assertion, 0-bit tiles, lane clock duty, every layer | c159acf | `make signoff` | runs/release_2_2.rst (runs with `--record`) |
| 2.1 | 1.25 GHz grade beside 1.11 GHz, every layer | 3c2516b | `make signoff` | runs/release_2_1.rst |
| 2.0 | power revision, every layer | 67a253a | `make signoff` | runs/release_2_0.rst |
| 1.4 | LOSSLESS register joins a scan chain, metal only | 11a8a45 | `make signoff` | runs/release_1_4.rst (0bfe38c) |
| 1.3 | `CTRL.LOSSLESS` from spare cells, metal only | 11a8a45 | `make signoff-eco2` | runs/release_1_3.rst (3608320) |
| 1.2 | 33 groups of spare cells | 11a8a45 | `make signoff-spares` | runs/release_1_2.rst (987b315) |
| 1.1 | functional ECO, `DROPPED_TILES0/1` | 11a8a45 | `make signoff-eco1` | runs/release_1_1.rst (3f5efc5) |
| 1.0 | first tape-out | 11a8a45 | `make signoff-base` | runs/release.rst (48191ad) |

The builds of earlier releases were not run again for release 2.4; release
2.2 had no run from a clean checkout.
The integration notes give what each release changed for the chip.

## Targets

"Release" is the release run of release 2.4 (runs/release_2_4.rst), with
the whole run of each level; "checks" is the project's own checks inside
it, with the 1.11 GHz run's extracted parasitics and the period-dependent
checks at both grades, and "hand-off" the view checks of that run. Release
2.1's column repeats its release run (runs/release_2_1.rst). The release
run's figures equal those of the whole runs with `--record` of both levels
on the same layout (commit 42ac64a), which its record check compared. The
DRC seeds and `make clock-cells` ran on release 2.3's DEF and GDS, which
release 2.4's equal byte for byte (runs/release_2_3.rst); they were not run
again.

| Target | Limit | Release 2.4, 1.25 GHz | Release 2.4, 1.11 GHz | Release 2.1, 1.25 / 1.11 GHz | Run |
|---|---|---|---|---|---|
| Power, whole workload, func at TT | at most 27 mW | 24.624 mW | 23.752 mW | 24.793 / 23.905 mW | release `goals` |
| Power outside the SRAM macros | at most 11.5 mW | 10.949 mW | 10.159 mW | 11.120 / 10.314 mW | release `goals` |
| Workload run | at least 31,000 ns (1.25 GHz), 32,000 ns (1.11 GHz) | 31,554 ns | 32,259 ns | 31,554 / 32,259 ns | release `goals` |
| Throughput, both lanes | at least 1055 Mpixel/s | 1061.2 (1060.9 with LOSSLESS set) | 1061.2 (1060.9) | 1061.2 (1060.9) | release, bench `+test=workload` |
| Bench runs, coverage | all pass; 90% lines and branches | 12 of 12; 99.90% and 99.35%; the property checkers pass all 12 runs | same | 12 of 12; 99.89% and 99.34% | release; checks `check-properties` |
| Gate-level runs | all pass | 24 of 24 | 24 of 24 | 24 of 24 | release `gatesim` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; survivors 4, 22 and 107 | 29 of 30, 19 of 20; survivors 22 and 107 | 28 and 29 of 30, 20 of 20 | release; runs/mutant_survivors.rst |
| Cells | at most 96,000 (plan 48,000) | 41,220 synthesized, 50,171 placed | same layout | 41,365, 50,130 | release |
| Outline (die area goal) | at most 21,551 um2 | 21,550 um2 (die 321.84 x 66.96 um) | same | same | release |
| Pins | release 1.4's | the pin order file equals release 1.4's; 282 LEF pin shapes equal | same views | same | hand-off `handoff-pins-check` |
| Setup slack / hold slack, every mode and corner | not negative | +28.0 ps / +9.0 ps | +122.5 ps / +9.0 ps | +26.8 / +122.3 ps, +7.7 ps | release |
| Lane port skew, tclk0 / tclk1 at SS | at most 125 ps | 67.4 / 77.5 ps (TT 49.7 / 57.9, FF 40.0 / 46.7) | same | 62.3 / 64.2 ps | release `clocks` |
| Per-lane window spread, SS and FF | within 60 ps | 7.7 ps worst (SS) | same | 3.6 ps | checks `check-window`; hand-off skew script |
| tclk insertion to capture flops | at most 120 ps | 47.0 ps (SS) | same | 46.1 ps | checks `check-window` |
| Tile-port window in the timing model | setup + hold within 400 ps | 165.7 ps worst (SS) | 165.7 ps | 165.4 ps | hand-off `handoff-window` |
| Timing model in context | within 5 ps of the block-level run | every judged port within 1.8 ps at SS, TT and FF | same | within 2.8 ps | hand-off `handoff-context` |
| cclk skew | within 80 ps | 38.5 ps SS, 29.8 ps FF | same | 37.9 ps, 25.1 ps | checks `check-skew` |
| cclk insertion | at most 350 ps | 294.5 ps SS, 178.0 ps FF | same | 296.9 ps, 177.2 ps | checks `check-skew` |
| Lane clock duty, falling to rising edge | met at 45 to 55% duty | worst setup 411.3 ps, hold 1,284.8 ps (SS) | same | not checked | checks `check-duty` |
| Clock slew at registers, TT | at most 60 ps | 30.8 ps | same | 31.9 ps | release `clocks` |
| Clock buffers and gates | fewer buffers than release 1.4 where the tree allows | 1,231 buffers, 735 gates (drivers of clock nets in the final DEF) | same | 1,236 buffers, 735 gates | `make clock-cells` on the release DEF |
| SLVT share | at most 25% of cells | 3.4% | same | 3.1% | checks `check-slvt` |
| Static IR drop per rail | at most 2% | 0.74% VDD, 0.80% VSS | 0.71%, 0.74% | 0.84% / 0.77% VDD | release `ir` |
| Decision latency | 5 cycles, or 1 after the previous pass | worst 4 and 1 | worst 4 and 1 | 4 and 1 | checks `check-latency` |
| DRC | no marker beyond a stock block's | 0 in the judged rules; the whole run's draw and 22 seeds judge 218 of 231 windows | same layout | 0 in the judged rules; 218 of 231 windows judged | release; runs/release_2_3.rst |
| LVS, routing | clean | clean; 0 router markers, 0 opens or shorts | same | clean | release |
| Scan shift through every chain | passes | 8 of 8 chains, cclk chains of 2,568 and 2,569 flops; capture check passes with every clock and each alone, no unknown clock edge, 59 flops capture an unknown (at most 207) | same | 8 of 8; 147 flops capture an unknown | checks `check-scan`, `check-capture` |
| Control outputs known after reset | none unknown | 0 unknown, RTL and netlist | 0 unknown | 0 | checks `check-x` |
| Starting utilization | 52% +-1 point | 52.2% at the floorplan, 62.6% placed | same | 52.3%, 62.6% | checks `check-utilization` |
| Spare reach | every placed cell within 30 um of a whole group | 27.38 um; 32 groups | same | 27.35 um; 32 groups | checks `check-spares` |

Timing through the SRAMs rests on their typical-only views with a 10%
derate, and SRAM power and the IR drop on the powers that the
specification states, so those figures are estimates. The SRAM part of
release 2.0's power saving rests on the macros' views charging every clock
edge alike; a compiled SRAM that charges an idle edge less would save less.
The worst hold slack at both grades is the shift-mode removal check of
the AHB reset's synchronizer (`hclk_rst_n` to `u_rst_hclk`) at FF.

Open, each with its record:

- Mutant 22 survives the sign-off's mutant check at both grades, as
  mutant 21 did in every release, since no port can observe it; the
  property checkers of the bench catch it in every run. At 1.25 GHz
  mutant 4 survives too: it needs both buffers of one head to be dropped
  in one cycle, which the locked bench's sweep does not reach at 0.8 ns,
  and the buffer manager's unit bench catches it (runs/mutant_survivors.rst).
  Control mutant 107 (the tile counters' reset) survives at both grades;
  the register file's unit bench catches it (runs/release_2_3.rst).
- The bench runs only the reference model's quantization table, and a
  probe showed that the image coder's unit bench does not reach
  coefficient magnitudes of 1024 or more; a quantizer fault there would be
  caught by the equivalence checks, not by a bench
  (runs/mutant_survivors.rst, runs/speed.rst).
- The clock buffers (1,231) are more than release 1.4's 1,182. Fewer came
  only with clock gates driving registers spread too far, which broke the
  60 ps clock slew limit (runs/power.rst).
- The scan capture check takes every SRAM output and every flop outside
  the chains as unknown after a load: 59 flops capture an unknown from
  12 sources, which the test program must mask (runs/release_2_3.rst).
- DRC: the 13 windows that no draw among seeds 1 to 100 reaches were not
  checked (runs/release_2_3.rst).
- No check of the project or of the sign-off command finds a clock
  uncertainty on a pin that names one side alone: the timer used here
  gives that pin its clock's value for the other side, so release 2.3's
  one-sided pins showed in no figure (runs/release_2_4.rst).
- The unused spare cells' stuck-at faults cannot be tested: their inputs
  are tied and their outputs open (doc/integration.rst).
- The timing models' reset and credit arcs hold no clock insertion, so they
  are right only under the hand-off SDC's bounds of one cclk period
  (doc/integration.rst).
- The stream output of design review R16 is not in the release: the
  project's equivalence check could not decide it (doc/design_review.rst).
- The SRAM macros have no layout in the kit; the chip's GDS merge must
  supply them.

## RTL freeze

The RTL of release 1.0 was frozen at commit c1d20e5. Release 2.0's RTL
changes only for the power revision and the changes of releases 1.1 and
1.3, release 2.1's only for the image coder's stages, the clock gate
enables in scan capture and the register file's byte-wise tile counters,
release 2.2's for the sampled reset assertion and the 0-bit tile, and
release 2.3's for the hold of the lane resets' cclk copies, each named in
its commit.

## Using it

The test command is `make ci`, which CI runs through `.ci/run`: the
check of the 1.25 GHz design file against its generator, the model's
self-check, the unit benches, the sign-off command's lock, design, bench,
coverage and mutant checks, the bench's property checkers with their
planted mutants, the flow through placement with the floorplan and scan
check, equivalence of the placed netlist with the RTL, and the sign-off
command's early run on the placed design: 8 steps, all passed, in 462 s on
a fresh clone of 511a772 (release 2.4's design and flow) with an empty
HOME and FLOW_HOME unset.

| Target | Result |
|---|---|
| `make` | the GDS and the hand-off views with their checks (`make gds`, `make handoff`) |
| `make synth`, `place`, `cts`, `route`, `spares`, `final`, `gds` | the flow stage by stage, into `build/flow` |
| `make picture`, `picture-spares` | the layout picture and the spare groups' picture |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, stand-alone SDC per mode and corner, pin order and the per-lane skew script, into `build/handoff`, each view checked |
| `make signoff` | from a clean checkout: the whole sign-off run (`SIGNOFF_FLAGS=--release` or `--record`), the views with the context, skew and damaged-input checks and the pins against release 1.4's, the project's own checks with the spare, scan capture and property checks, the damaged copies of the spare, scan and property checks, and the power breakdown |
| `make checks` | the project's own checks on the latest layout |
| `make power-breakdown` | the power of a sign-off run by class, unit, SRAM enable and register clock |
| `make drc-seeds` | the DRC draws that, with the whole run's, reach every window that any of seeds 1 to 100 reaches (`make drc-plan` plans them, `make drc-table` tabulates them) |
| `make clock-cells` | the buffers and clock gates that drive the final layout's clock nets |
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
