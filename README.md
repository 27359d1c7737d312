# Hinojosa-FBS

Hinojosa-FBS (`hfbs_chip`) is the SATA FIS-based-switching host bridge of a USB-to-five-drive
enclosure chip on IHP SG13G2. It takes UAS commands from a USB 3.2 Gen 1 device controller macro
and runs them as NCQ commands on five SATA drives behind one port multiplier over a single
3 Gb/s link, with a 118 MHz core clock, 11 SRAM macros, two PHY black boxes and 72 pads.

![Routed chip on the 3660 um die (flow-full4, from the flow's final report)](runs/layout_routed.png)

The design is not signed off. The RTL was frozen at commit 6fdd8a3. Two later changes each have a
reason from a report or a failing test (`runs/rtl-freeze.rst`): a crossing fault found at sign-off,
and the transmit queue's commit, which `make txq-commit` showed moving inside a FIS. Run
flow-full4 took the present RTL from synthesis to a routed, sealed and filled GDS with new test
clock taps, scan chain ends on the core clock tree, a second test-clocking hold repair after
global routing and the project's own metal fill (`runs/flow-full4.rst`). The sign-off command
judged it in groups, because a whole run does not fit one session. Shift hold improved from
-2.98 to -0.756 ns, the port registers now pass, and clock slew misses fell from 30 to 10 pins,
but setup at the slow corner fell to -7.0 ns. The global route reached no overflow by sending
short nets of the crowded middle of the core far round on Metal5, and detailed routing left one
short of a SATA clock net to a VDD stripe over an SRAM. Every miss stands with its figure in
`signoff/pending`. The whole sign-off run of flow-full3 is in `runs/signoff-full3.rst`.

## Targets and results

The table gives each target of the specification against what was measured, with the run that
measured it (records in `runs/`). Sign-off figures come from `signoff run` with extracted parasitics
and 5% OCV: "flow-full4" rows from the groups run from commit 058bf03 on the layout of flow-full4
(variant `base`), "flow-full3" rows from the whole run at commit 35909ea on flow-full3, for checks
not yet run on flow-full4.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist`, slow corner | >= 0 | -7.000 ns, 630 endpoints, TNS -498.1 ns, on short nets routed far round the crowded middle of the core (missed; flow-full3: -0.753 ns) | sign-off timing group, flow-full4 |
| Hold, `func` and `bist` | >= 0 | -0.756 ns at slow, -0.739 ns at fast, `u_sb.u_grant.gr_addr` behind a macro-tree clock gate (missed) | sign-off timing group, flow-full4 |
| Shift mode at 40 ns | setup, hold, removal >= 0 | no removal miss; hold -0.756 ns on 5 endpoints at slow (missed; flow-full3: -2.98 ns on 304) | sign-off timing group, flow-full4 |
| Clock pin slew at typical | <= 150 ps | 416.64 ps on 10 of 15,250 pins (missed; flow-full3: 992.87 ps on 30) | sign-off timing group, flow-full4 |
| Port registers near the mean clock arrival | within 1.2 ns | pass, every mode and corner | sign-off timing group, flow-full4 |
| Slew and capacitance | Liberty and SDC limits | 191 slew (from the PHY analog pins) and 70 capacitance misses at slow, up to 999.4 fF (missed) | sign-off timing group, flow-full4 |
| Crossings of clocks | per the limits | pass, 14 of 14 | sign-off layout group, flow-full4 |
| Equivalence, final netlist against synthesis | proved | pass (flow-full3: supply ports only in the synthesised netlist) | sign-off layout group, flow-full4 |
| Final netlist against the RTL (`rtl`) | proved | 4 of 6: 6,794 of 14,680 register next states and 1,177 macro inputs differ, not yet read (missed) | sign-off, flow-full3 |
| Power grid connected, IR drop | connected; <= 1.6% | grid pass, 11 of 11; IR pass, 0.47% on VDD (5.68 mV), 0.40% on VSS | sign-off timing and layout groups, flow-full4 |
| Detailed routing and antennas | no violation | flow-full4: 3 router violations, one short of the SATA clock net `clknet_1_1_0_sata_clk` to VDD on Metal5 over `u_txq` (missed); antenna check passes (flow-full3: 0 router violations, routing 6 of 6) | flow-full4 route report; sign-off layout group |
| Global route | no overflow | 0 overflows, 11.79 m, at the cost of long detours on Metal5 | flow-full4 |
| Utilization over the L | 53% +/- 3 | 53.1% (1.989 mm2 of cells, 1.431 mm2 of SRAM, L of 6.441 mm2, die 3660 um) | flow-full4 (floorplan check) |
| Placed cells | about 31,000 | 102,897 in the routed chip (3.32 times the plan, missed) | flow-full4 (`check_final.tcl`) |
| Decap in every gap, spares within 200 um, spare inputs tied | yes | yes; 138 groups, farthest flop 180.0 um | flow-full4 (`check_final.tcl`) |
| PHY analog nets wired to their pads | yes | 25 of 25 straps reach pin and pad (`check_analog_straps.tcl`) | flow-full4 |
| LVS | every pin and port on its net | flow-full4: not yet judged, expected to fail on the SATA clock short to VDD; flow-full3: pass, 28 of 28 items | sign-off, flow-full3 |
| Scan | four balanced chains, shift passes on the final netlist | 3812 flops in each chain, each starting and ending on the core register tree; shift passes | flow-full4 (`make scan-shift`) |
| SRAM clocks early (design review DR-12) | 0.6 to 0.8 ns useful skew | every pin early; least lead 0.480 ns at slow, 0.207 ns at fast (missed) | flow-full4 (`make flow-sram-clocks`) |
| Supply current density | under 70% of the LEF's DC limits | 36.71% on a VDD Metal1 rail (flow-full3: 79.65%, the change not traced) | flow-full4 (`check_current_density.py` on the sign-off IR run) |
| Control outputs known after reset (four-state) | none unknown | RTL passes; final netlist passes 400 cycles (flow-full3: `scan_out[3]` unknown) | `make xcheck`, `make xcheck-netlist` on flow-full4 |
| Read throughput (`bench_read_mbps`) | >= 255 MB/s | 284 MB/s | `+test=workload`, sign-off bench |
| DMA Setup to first buffer read (`bench_dma_setup_cycles`) | <= 10 core cycles | 6 | `+test=write`, sign-off bench |
| Bench | all runs pass, under 40 s together | 12 of 12 pass (15 items), 35.3 s | sign-off bench, flow-full3 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | 24 of 30 (missed); 16 of 20 | sign-off, flow-full3; again after the transmit queue change |
| Synthesised cells (sign-off `size`) | at most 1.5 times the ceiling of 62,000 | pass | sign-off size, flow-full3 |
| Coverage | 90% of lines and of branches | 96.4% of lines, 93.9% of branches | sign-off coverage, flow-full3 |
| DRC | clean | flow-full4 (own fill): not yet judged; the fill's own estimate puts Metal2 at 34.1% and 11 windows of Metal1 to Metal5 under 25%. flow-full3 (kit fill): 3 of 12 items, fill coverage, Metal2 under 35%, fill spacing (TM1Fil.c 230, M5Fil.c 3), 3 TopMetal2 slits (failed) | sign-off, flow-full3; `7_fill.log` of flow-full4 |
| Gate-level runs | every run passes on the synthesised and final netlists | 24 of 24 | sign-off, flow-full3 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass, drc fails, 7 open (`signoff/pending`) | sign-off, flow-full3 (`runs/signoff.csv`) |

Open items stand in `signoff/pending`. The project's own checks are `scripts/check_floorplan.tcl`,
`scripts/check_final.tcl`, `scripts/check_analog_straps.tcl`, `scripts/report_sram_clocks.tcl`,
`scripts/check_current_density.py`, `make scan-shift` and `make xcheck-netlist`. Each was seen to
fail on a bad input. `make txq-commit` binds a watch on the transmit FIS queue into the bench. It
fails on the frozen RTL and passes since the queue's commit input was qualified after the freeze
(`runs/txq-commit.rst`).

## Use

Tools needed: `signoff` (the sign-off command, installed), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the flow through placement with the floorplan check and `signoff run --early`, and the four-state reset check |
| `make model` | builds and runs the two Murphi protocol models and their counterexample variants |
| `make xcheck` | four-state reset check in Icarus |
| `make txq-commit` | the write run with the transmit queue's commit watched from inside the core (`RUNS` for other runs) |
| `make lint` | Verilator lint of the chip |
| `make views` | regenerates the PHY LEF and Liberty views |
| `make signoff` | the flow to the filled GDS, the sign-off command and the project's own checks (hours, outside CI); `SIGNOFF_VARIANT=eco` judges the layout after `make flow-eco` |
| `make flow-fix` | joins the spare cells' supply pins on the routed database, as variant `fix` |
| `make flow-eco` | timing repair on the routed database with its own extraction, as variant `eco` (on flow-full3 it stopped in detailed routing, `runs/eco-full3.rst`) |
| `make flow-sram-clocks`, `make current-density` | SRAM clock arrival after the tree; supply current density from the IR run |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final`, `flow-gds` | flow stages |

## Layout of the repository

`rtl/` RTL (one module per file), `tb/` and `model/` the testbench and reference model,
`model/murphi/` protocol models, `constraints/` SDC by mode, `flow/` ORFS settings and Tcl hooks,
`views/` PHY abstracts and timing views with their generator, `signoff/` sign-off configuration,
`scripts/` the project's own checks, `tests/cases/` own test inputs, `doc/` the specification,
interface specification, design review and integration notes, `runs/` run records.
