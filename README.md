# Voghera-ENC

Voghera-ENC is the screen-content tile encoder of a dual-head KVM extender
chip. It takes changed 16x16 tiles of 24-bit RGB from two DDR capture lanes
and codes each tile as one color, palette runs with Exp-Golomb lengths,
baseline DCT (4:2:0, exact 8x8 transform, reciprocal quantization,
run/size Huffman) or raw, whichever is shortest for its class. Coded tiles
leave on a 64-bit valid/ready stream; registers and the coding tables sit
behind a 32-bit AHB-Lite slave. It is one flat ASAP7 block, `voghera_enc`,
closed at 1.11 GHz at SS (0.63 V, 100 C), with eight SRAM macros.

![Placed layout](runs/voghera_enc_placed.png)

The block is **not signed off**. The figures below and the open items in
`signoff/pending` give its state.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, both lanes | at least 1055 Mpixel/s | 1061.2 | bench `+test=workload`, sign-off `--only lock,design,bench` at commit 5f05297 |
| Bench runs | all pass | 12 of 12 | same run |
| Cells at synthesis | at most 96,000 (plan 48,000) | 41,842 | `make synth`, runs/placed.rst |
| Placed cells | about 48,000 | 44,380 | `make place`, runs/placed.rst |
| Setup WNS at placement, SS | within about 45 ps | -19.5 ps | runs/placed.rst |

## Using it

The test command is `make ci`, which CI runs through `.ci/run`. Other
targets: `make synth`, `make place`, `make checks` (the project's own
checks), `make picture`. Results go to `build/`, which is best made a link
to a scratch disk.

Tools needed: the sign-off command `signoff` (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout with its Python module,
Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` simulation models of the macros |
| `tb/` | top-level testbench and unit benches |
| `model/` | bit-exact reference model and the test case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO stages |
| `checks/` | the project's own checks |
| `tools/` | everything that names a tool: make include, synthesis script, notes |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
