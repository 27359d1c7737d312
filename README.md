# Hinojosa-FBS

Hinojosa-FBS (`hfbs_chip`) is the SATA FIS-based-switching host bridge of a USB-to-five-drive
enclosure chip on IHP SG13G2. It takes UAS commands from a USB 3.2 Gen 1 device controller macro
and runs them as NCQ commands on five SATA drives behind one port multiplier over a single
3 Gb/s link, with a 118 MHz core clock, 11 SRAM macros, two PHY black boxes and 72 pads.

![Placed chip, first placement run](runs/layout_place.png)

The design is not signed off. It is at the trial-netlist stage: the full RTL, protocol models,
documents, constraints and the flow through placement exist; five of the twelve bench runs fail on design faults.

## Targets and results

The table gives each target of the specification against what was measured, with the run that
measured it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, `func` | 118 MHz, WNS >= -0.42 ns at placement | -2.574 ns (TNS -116.7 ns) | flow-base (earlier RTL, LIVE_CONTEXTS 8) |
| Placed cells | about 31,000 | 90,027 instances placed at LIVE_CONTEXTS 4 (69,332 logic cells synthesized) | flow-ci, sizing-l4 |
| Utilization over the L | 53% | 80.6% on the planned die | flow-ci |
| PHY quarter kept free, pin edges to the elbow | yes | yes | flow-base |
| Scan | four balanced chains | 3784, 3781, 3783, 3782 flops (check allows 2 of spread) | flow-ci |
| Read throughput (`bench_read_mbps`) | >= 255 MB/s | 275 MB/s (sign-off command's build, steady window of 358 us) | `+test=workload` |
| DMA Setup to first buffer read (`bench_dma_setup_cycles`) | <= 10 core cycles | 16 to 20 over six SATA clock phases (missed) | `+test=write` |
| Protocol models | no error, no deadlock | pass; both counterexample variants fail as required | model-protocol |
| Control outputs known after reset (four-state) | none unknown | pass | `make xcheck` |
| Sign-off | SIGNOFF PASS | lock and design pass, bench open; `--early` passes sdc, constrained and exceptions | `signoff run --only lock,design,bench`, `--early` on flow-ci |

Open items stand in `signoff/pending`.

## Use

Tools needed: `signoff` (the sign-off command, installed), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, the flow through placement with the floorplan check and `signoff run --early`, and the four-state reset check |
| `make model` | builds and runs the two Murphi protocol models and their counterexample variants |
| `make xcheck` | four-state reset check in Icarus |
| `make lint` | Verilator lint of the chip |
| `make views` | regenerates the PHY LEF and Liberty views |
| `make flow-synth`, `flow-floorplan`, `flow-place` | flow stages |

## Layout of the repository

`rtl/` RTL (one module per file), `tb/` and `model/` the testbench and reference model,
`model/murphi/` protocol models, `constraints/` SDC by mode, `flow/` ORFS settings and Tcl hooks,
`views/` PHY abstracts and timing views with their generator, `signoff/` sign-off configuration,
`scripts/` the project's own checks, `tests/cases/` own test inputs, `doc/` the specification,
interface specification, design review and integration notes, `runs/` run records.
