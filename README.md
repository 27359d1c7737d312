# Hinojosa-FBS

Hinojosa-FBS (`hfbs_chip`) is the SATA FIS-based-switching host bridge of a USB-to-five-drive
enclosure chip on IHP SG13G2. It takes UAS commands from a USB 3.2 Gen 1 device controller macro
and runs them as NCQ commands on five SATA drives behind one port multiplier over a single
3 Gb/s link, with a 118 MHz core clock, 11 SRAM macros, two PHY black boxes and 72 pads.

![Routed chip on the 3660 um die (make signoff at commit 2050071, from the flow's final report)](runs/layout_routed.png)

The design is not signed off. The RTL was frozen at commit 6fdd8a3. Four later changes each have a
reason from a report or a failing test (`runs/rtl-freeze.rst`): a crossing fault found at sign-off,
the transmit queue's commit, which `make txq-commit` showed moving inside a FIS, and two changes
that the sign-off rtl check asked for, a constant address bit of the data-out requests and the
BIST data bit of the SRAM requests. The verdict run below is the first routed layout that holds them.

The die is now 3520 um. The first outline of 3660 um was sized from a placed area that counted the
72 bond pads as cells, and on it the L reached only 48.1%. The new outline reads 53.0% over the L on
its placed database (`runs/flow-die3520.rst`). The verdict run, one `make signoff` of commit 331d2f1
on a new clone with an empty build folder (`runs/verdict.rst`), is under way: at twelve threads it
reached no global route overflow with setup +0.034 ns and hold +0.084 ns on its final global routes
(42 min), a first detailed route clean in 2 h 1 min and five antenna rounds (59, 14, 5, 1 and 1 nets,
2 left for the sign-off's antenna check), 5 h 44 min of detailed route in all, then its final report
and GDS. Its seal ring and fill ended too; its sign-off had only begun when the session's time for runs ran out. Each finished stage is stamped with a hash of its inputs, so the
run resumes after its last finished stage on the same build folder. Until it ends, the sign-off
figures below still come from the 3660 um layout of commit 2050071.

`make signoff` was run on a new checkout of commit 2050071 with an empty build folder
(`runs/make-signoff.rst`). It rebuilt the chip from the RTL to a routed, sealed and filled GDS in
4 h 48 min. A whole sign-off run of that layout then gave SIGNOFF OPEN in 1 h 47 min at `-j 8`,
with the own checks and the hand-off views beside it (`runs/signoff-2050071.rst`): 23 checks pass
(LVS, routing, IR drop, gate-level runs, equivalence, crossings and timing corners among them), and
mutants, rtl, drc, parasitics, slack, clocks and electrical stay open. Setup is met in every mode
and corner (+0.072 ns at slow), and hold misses by 0.028 ns on 9 SRAM data inputs at the fast
corner.

Changes made since then for those checks have each been tried on their own, but not yet together
in a whole run. The tree stage gives each SRAM clock pin a tap ahead of its own registers and keeps
registers off the upper tree nets (`runs/sram-clocks.rst`, section 7). The PHY analog straps are
written as routed wiring before the fill, and sign-off extraction of the 2050071 layout so rewritten
missed no net (`runs/analog-straps.rst`, section 7). The RTL changes pass the rtl check to the tree
(`runs/rtl-check.rst`, section 5). Denser fill patterns cleared the core density windows of the
2050071 layout (`runs/fill-density.rst`, section 9). The ECO on the routed chip now routes only the
changed nets, and its route of 113 new buffers reached zero router violations in 64 min at 4
threads; its antenna round and the timing after its route are not yet run
(`runs/eco-make-signoff.rst`). Every miss stands with its figure in `signoff/pending`.

## Targets and results

The table gives each target of the specification against what was measured, with the run that
measured it (records in `runs/`). Sign-off figures come from `signoff run` with extracted parasitics
and 5% OCV: "make signoff at 2050071" rows from the run of `make signoff` on a new checkout of that
commit and the whole sign-off run of its layout (`runs/make-signoff.rst`, `runs/signoff-2050071.rst`), "flow-full5"
rows from the groups run on the layout of flow-full5 (variant `full5`, flow of commit e53befe,
`runs/flow-full5.rst`), and "flow-full3" rows from the whole run at commit 35909ea on flow-full3,
for checks not run on a later layout. Every figure from these runs is of the 3660 um layout and of
the RTL before e6294b2. "flow-die3520" and "flow-channel" rows come from the 3520 um outline, to
placement and to global route (`runs/flow-die3520.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist`, slow corner | >= 0 | +0.072 ns, met in every mode and corner (flow-full5: -0.630 ns on 22 endpoints) | sign-off, make signoff at 2050071 |
| Hold, `func` and `bist` | >= 0 | -0.028 ns at fast on 9 of 33,198 endpoints, TNS -0.089 ns, SRAM data inputs of `g_buf[4]` from its own input registers; +0.016 ns at typical, +0.044 ns at slow (missed; flow-full5: -0.132 ns) | sign-off, make signoff at 2050071 |
| Shift mode at 40 ns | setup, hold, removal >= 0 | setup +7.388 ns; hold -0.028 ns at fast on 9 endpoints, the same SRAM inputs (missed; flow-full5: -0.132 ns on 18) | sign-off, make signoff at 2050071 |
| Clock pin slew at typical | <= 150 ps | 351.72 ps on 12 of 15,709 pins, register pins on upper tree nets 250 to 520 um from their `sg13g2_buf_16` driver (missed; flow-full5: 339.58 ps on 7) | sign-off, make signoff at 2050071 |
| Port registers near the mean clock arrival | within 1.2 ns | pass, every mode and corner | sign-off, make signoff at 2050071 |
| Slew and capacitance | Liberty and SDC limits | no capacitance miss; 21 slew misses at slow: 13 on `u_core.test_mode_q` (6.03 ns against 2.51 ns), held at 0 by case analysis in the flow so no repair saw it, 7 inputs of the `g_buf[4]` SRAM up to 0.687 ns against 0.595 ns, and the transmit queue SRAM's `A_CLK` (missed; the 25 PHY analog pins no longer carry a digital limit in the PHY views) | sign-off, make signoff at 2050071 |
| Crossings of clocks | per the limits | pass, 13 of 13 | sign-off, make signoff at 2050071 |
| Equivalence, final netlist against synthesis | proved | pass, 6 of 6 | sign-off, make signoff at 2050071 |
| Final netlist against the RTL (`rtl`) | proved | 4 of 6: 1 of 16,569 registers (`u_mover.do_addr[8]`, a power-up X of the RTL) and 689 of 3,448 macro inputs (SRAM BIST data, through 694 RTL registers without a partner: 689 BIST data bits of the SRAM wrappers and 5 constant address bits) differ (missed); the RTL of e6294b2 passes 6 of 6 on its floorplan and tree databases, not yet routed (`runs/rtl-check.rst`, section 5) | sign-off, make signoff at 2050071; `--only rtl` on the flow of e6294b2 to the tree |
| Power grid connected, IR drop | connected; <= 1.6% | grid pass, 11 of 11; IR pass, 0.638% on VDD (7.65 mV), 0.547% on VSS (static, estimate for the PHY macros) | sign-off, make signoff at 2050071 |
| Detailed routing and antennas | no violation | 0 router violations after two antenna rounds (98 and 1 diodes); sign-off antenna pass | make signoff at 2050071 (route report; sign-off antenna) |
| Global route | no overflow | 0 overflows on the 3520 um outline, setup +0.034 ns and hold +0.084 ns on its final global routes with the RTL of e6294b2; 0 overflows, setup +0.173 ns and hold +0.050 ns on the final global routes of the 3660 um layout | flow-v, flow-channel; make signoff at 2050071 |
| Utilization over the L | 53% +/- 3 | 53.0% (1.664 mm2 of cells, 1.431 mm2 of SRAM, L of 5.837 mm2, die 3520 um) with the pad ring left out; 48.1% on the 3660 um die of 2050071 | flow-die3520 (floorplan check on its placed database) |
| Die area | at most 12,400,000 um2 (goal) | 12,390,400 um2 (3520 x 3520 um) | floorplan of flow-die3520 |
| Placed cells | about 101,600 (first estimate 31,000) | 101,602 in the routed chip (1.00 times the plan). The first estimate of 31,000 was low because it assumed about 9,000 scan flops against the chip's 15,707 and left out the 33,019 cells, mostly tie cells and buffers, that the flow adds after synthesis. | make signoff at 2050071 (`check_final.tcl` with the corrected plan) |
| Decap in every gap, spares within 200 um, spare inputs tied | yes | yes; 136 groups, farthest flop 176.7 um | make signoff at 2050071 (`check_final.tcl`) |
| PHY analog nets wired to their pads | yes | every target of `check_analog_straps.tcl` met | make signoff at 2050071 |
| LVS | every pin and port on its net | pass, 28 of 28 items | sign-off, make signoff at 2050071 |
| Scan | four balanced chains, shift passes on the final netlist | chains of 3926, 3927, 3927 and 3927 flops; 4,127 pattern bits through each on the final netlist, 0 mismatches | make signoff at 2050071 (`make scan-shift`) |
| SRAM clocks early (design review DR-12) | 0.6 to 0.8 ns ahead of their own registers at slow, ahead at every corner | at the tree stage of the 3520 um placement with the SRAM taps, 0.602 to 0.910 ns at slow, 10 of 30 pins over 0.8 ns, 0.261 to 0.392 ns at fast (missed); not yet routed. The 2050071 layout's `g_buf[4]` pin came 0.128 ns after its input registers at sign-off | `make flow-sram-clocks` on the tree of the clock work (`runs/sram-clocks.rst`, section 7) |
| Supply current density | under 70% of the LEF's DC limits | 49.00% on a VSS Metal1 rail | make signoff at 2050071 (`check_current_density.py` on the sign-off IR run) |
| Control outputs known after reset (four-state) | none unknown | RTL passes; final netlist passes 400 cycles | `make xcheck`; `make xcheck-netlist`, make signoff at 2050071 |
| Read throughput (`bench_read_mbps`) | >= 255 MB/s | 284 MB/s | `+test=workload`, sign-off bench |
| DMA Setup to first buffer read (`bench_dma_setup_cycles`) | <= 10 core cycles | 6 | `+test=write`, sign-off bench |
| Bench | all runs pass, under 40 s together | pass, 15 of 15 items | sign-off bench, make signoff at 2050071 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30 and 16 of 20 with the bench of cc36b39; 24 of 30 in the whole run, which used the earlier bench (`runs/mutants.rst`) | sign-off mutants at cc36b39; whole sign-off, make signoff at 2050071 |
| Synthesised cells (sign-off `size`) | at most 1.5 times the ceiling of 62,000 | pass | sign-off size, make signoff at 2050071 |
| Coverage | 90% of lines and of branches | pass, 3 of 3 items (96.4% of lines, 94.1% of branches on the current bench) | sign-off coverage, make signoff at 2050071 |
| DRC | clean | kit main deck clean; density misses in the 800 um window at (2800, 1600) over the empty USB PHY black box (AFil.g2, M1Fil.h, M4Fil.h, M5Fil.h) and in 4 core windows on Metal2 and Metal3 (missed); the extra rule decks are left out, as at a release of this size | sign-off, make signoff at 2050071 |
| Gate-level runs | every run passes on the synthesised and final netlists | 24 of 24 | sign-off, make signoff at 2050071 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass, 7 open (mutants, rtl, drc, parasitics, slack, clocks, electrical) | whole sign-off, make signoff at 2050071 (`runs/signoff-2050071.rst`, `runs/signoff.csv`) |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with the floorplan check and `signoff run --early`, and the four-state reset check |
| `make model` | builds and runs the two Murphi protocol models and their counterexample variants |
| `make xcheck` | four-state reset check in Icarus |
| `make txq-commit` | the write run with the transmit queue's commit watched from inside the core (`RUNS` for other runs) |
| `make lint` | Verilator lint of the chip |
| `make views` | regenerates the PHY LEF and Liberty views |
| `make signoff` | the flow to the filled GDS, the sign-off command, and beside it the project's own checks and the hand-off views (hours, outside CI); `SIGNOFF_VARIANT=auto` runs the ECO on the routed chip first if it still misses timing on its own extraction (`make flow-eco-if-missed`, whose antenna round has not yet run to its end) and judges the variant so chosen, and `eco` judges that variant as it stands |
| `make own-checks` | the floorplan, final-layout, SRAM clock, scan shift, four-state netlist and analog strap checks on an existing layout |
| `make handoff` | hand-off views of the final database (GDS, LEF, Liberty at three corners, netlists with and without supplies, sign-off SPEF, SDC of func, shift and bist) in `build/handoff`, each read back; `HANDOFF_FROM` names another results folder |
| `make flow-fix` | joins the spare cells' supply pins on the routed database, as variant `fix` |
| `make flow-eco` | slew and hold repair on the routed database with its own extraction and a route of the changed nets alone, as variant `eco` (`runs/eco-make-signoff.rst`) |
| `make flow-eco-if-missed` | the same ECO only when the routed chip misses setup, hold, slew or capacitance; writes `base` or `eco` to `build/flow/signoff_variant` |
| `make flow-sram-clocks`, `make current-density` | SRAM clock arrival after the tree; supply current density from the IR run |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final`, `flow-gds` | flow stages; `flow-final` (and so `make signoff`) runs the stages one after another and stamps each with a hash of its inputs (`scripts/flow_stamp.sh`), so that a run stopped between stages resumes after its last stamped stage on the same build folder, also from a new checkout of the same inputs and thread count, and `flow-gds` skips the seal and fill when `7_filled.gds` is stamped |

## Layout of the repository

`rtl/` RTL (one module per file), `tb/` and `model/` the testbench and reference model,
`model/murphi/` protocol models, `constraints/` SDC by mode, `flow/` ORFS settings and Tcl hooks,
`views/` PHY abstracts and timing views with their generator, `signoff/` sign-off configuration,
`scripts/` the project's own checks, `tests/cases/` own test inputs, `doc/` the specification,
interface specification, design review and integration notes, `runs/` run records.
