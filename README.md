# Hinojosa-FBS

Hinojosa-FBS (`hfbs_chip`) is the SATA FIS-based-switching host bridge of a USB-to-five-drive
enclosure chip on IHP SG13G2. It takes UAS commands from a USB 3.2 Gen 1 device controller macro
and runs them as NCQ commands on five SATA drives behind one port multiplier over a single
3 Gb/s link, with a 118 MHz core clock, 11 SRAM macros, two PHY black boxes and 72 pads.

![Placed chip on the 3660 um die: standard cells blue, SRAMs orange, PHY macros green, pads purple (flow-full1)](runs/layout_place.png)

The design is not signed off. The full RTL passes all twelve bench runs under the sign-off
command, and the placed chip meets the core clock and every floorplan target. The first full
pass to a filled GDS (run flow-full1) routes the chip to no violation, but its routed database,
GDS and sign-off run have not been completed, so no layout sign-off figure exists yet.

## Targets and results

The table gives each target of the specification against what was measured, with the run that
measured it (records in `runs/`). Slack is at the slow corner in the flow's `func` constraints
with 5% OCV, ideal clocks at placement.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at placement | 118 MHz, core WNS >= -0.42 ns | core_clk +0.21 ns; worst of all groups -0.19 ns (`scan_out[3]` against its 8 ns bound) | flow-full1 at 5826ea0 |
| Setup after the clock tree and repair | met at sign-off | -0.274 ns, 1058 hold buffers | flow-full1 at 5826ea0 |
| Global route | no overflow | 0 overflow (5 in flow-grt1, before the macro pin-edge fix) | flow-full1, flow-grt1 |
| Placed cells | about 31,000 | 91,486 instances placed at LIVE_CONTEXTS 4 (2.9 times the plan) | flow-full1 |
| Utilization over the L | 53% +/- 3 | 53.1% (1.987 mm2 of cells, 1.431 mm2 of SRAM, L of 6.441 mm2, die 3660 um) | flow-full1 |
| PHY quarter kept free, pin edges to the elbow, macro orientations | yes | yes | flow-full1 (floorplan check) |
| Scan | four balanced chains | 3812, 3812, 3812, 3811 flops | flow-full1 |
| Spare groups within 200 um of every flop | yes | 137 groups, farthest flop 179.2 um at placement | flow-full1 |
| Read throughput (`bench_read_mbps`) | >= 255 MB/s | 284 MB/s | `+test=workload` under `signoff run --only lock,design,bench,mutants`, ebbffb4 |
| DMA Setup to first buffer read (`bench_dma_setup_cycles`) | <= 10 core cycles | 6 at every one of six SATA clock phase steps | `+test=write`, same run |
| Bench | all runs pass, under 40 s together | 12 of 12 pass; 32.4 s together | same run |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | 21 of 30 (missed); 16 of 20 in control logic | `signoff run --only lock,design,bench,mutants`, ebbffb4 |
| Coverage | 90% of lines and of branches | 96.2% of lines, 93.5% of branches | `signoff run --only coverage`, 16b7f79 |
| Synthesised cells (sign-off `size`) | at most 1.5 times the ceiling of 62,000 | 78,089 | `signoff run --only size`, 5826ea0 |
| Protocol models | no error, no deadlock | pass; both counterexample variants fail as required | model-protocol |
| Control outputs known after reset (four-state) | none unknown | pass on the RTL core | `make xcheck` |
| Sign-off | SIGNOFF PASS | lock, design and bench pass; the full run has not finished | `signoff run --only lock,design,bench` |

Open items stand in `signoff/pending`.

## Use

Tools needed: `signoff` (the sign-off command, installed), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the flow through placement with the floorplan check and `signoff run --early`, and the four-state reset check |
| `make model` | builds and runs the two Murphi protocol models and their counterexample variants |
| `make xcheck` | four-state reset check in Icarus |
| `make lint` | Verilator lint of the chip |
| `make views` | regenerates the PHY LEF and Liberty views |
| `make signoff` | the flow to the filled GDS, the sign-off command and the project's own checks (hours, outside CI) |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final`, `flow-gds` | flow stages |

## Layout of the repository

`rtl/` RTL (one module per file), `tb/` and `model/` the testbench and reference model,
`model/murphi/` protocol models, `constraints/` SDC by mode, `flow/` ORFS settings and Tcl hooks,
`views/` PHY abstracts and timing views with their generator, `signoff/` sign-off configuration,
`scripts/` the project's own checks, `tests/cases/` own test inputs, `doc/` the specification,
interface specification, design review and integration notes, `runs/` run records.
