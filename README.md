# Hinojosa-FBS

Hinojosa-FBS (`hfbs_chip`) is the SATA FIS-based-switching host bridge of a USB-to-five-drive
enclosure chip on IHP SG13G2. It takes UAS commands from a USB 3.2 Gen 1 device controller macro
and runs them as NCQ commands on five SATA drives behind one port multiplier over a single
3 Gb/s link, with a 118 MHz core clock, 11 SRAM macros, two PHY black boxes and 72 pads.

![Routed chip of d381553 after the ECO stage, variant eco (run chip-d381553, from the flow's final report)](runs/eco_d381553_routed.png)

## Status

The design is not signed off. The latest layout is that of d381553 (`runs/chip-d381553.rst`), taken
by `make signoff` through the flow and the ECO stage (variant `eco`). Its whole sign-off ends SIGNOFF
OPEN: 26 checks pass, setup (+0.152 ns), hold (+0.054 ns), clock pin slew (109.73 ps at worst) and
the electrical limits among them, and all that fails is on the pending list (`runs/signoff.csv`).
The gate antenna check of its filled GDS passes. Its open items, each in `signoff/pending` with its
figure:
- minimum cut markers that the routing check reads inside the multi-cut via arrays of the PHY analog
  straps, pending as `tool:` with the strap check standing in;
- density in the 800 um window over the empty USB PHY black box (Activ and Metal1 to Metal4 under 25%);
- mutants, 25 of 30 caught against the 26 the bar needs;
- QUERY TASK against its command's completion: in 4 of 68 tries of `make query-order` the RESPONSE
  08h reaches the host after the command's GOOD status (the specification gives no order between
  them);
- the project's own checks: 9 SRAM clock pins outside the 0.6 to 0.8 ns lead of the design review.

The RTL was frozen at commit 6fdd8a3. Four later changes each have a reason from a report or a
failing test (`runs/rtl-freeze.rst`), and sixteen mends of rules of the specification followed, each
with a bench case (or, for the flop FIFO, the unit test `make fifo-reset`) that fails on the RTL
before it and passes after it (`runs/rtl-defects.rst`). Commit d381553 then made the task functions
and the USB reset recovery act only on commands whose completion has not been taken, so that an ABORT
TASK that meets a completion either leaves the command its status or ends it silently with its drive
reset, as the interface specification allows; its bench sweeps fail on the RTL before it
(`runs/chip-d381553.rst`, sections 1 and 2). Earlier layouts and their sign-off runs are listed in
`runs/runs.rst`.

## How the layout is made

`make signoff` takes the RTL to the filled GDS and judges it. The flow (OpenROAD-flow-scripts with
the hooks in `flow/`) runs synthesis, floorplan, placement with scan stitching and spare groups,
the clock tree, global route with timing repair, a first detailed route and at most five antenna
rounds, the final report, GDS merge, seal ring and fill. Each stage is stamped with a hash of its
inputs (`scripts/flow_stamp.sh`), so a run stopped between stages resumes after its last stamped
stage on the same build folder, also from a new checkout of the same inputs and thread count.

The ECO stage (`flow/eco.tcl`, variant `eco`) then works on the routed database before fill, with
its own extraction in a session apart: a buffer for each cluster of register clock pins on a
leaf net with a pin over 0.17 ns of slew at slow, a buffer beside each SRAM input, on either port,
over 0.580 ns of slew at slow (its limit is 0.5952 ns), a buffer at each PHY output with a load over
700 um away, a diode at each gate on a PHY output without one within 10 um, a buffer beside each
driver over 1 ns of slew on a path within 0.2 ns of failing with a diode at each of its loads over
100 um away, then setup and hold repair (the scan inputs under the shift mode's input delay too). Its changes are routed by the flow's detailed router, then
come the flow's antenna rounds, the fill stage's hook and fillers, the final report, GDS, seal ring
and fill, as variant `eco`. `make signoff` runs the ECO when the routed chip misses timing on its
own extraction and judges the result (`SIGNOFF_VARIANT=auto`, the default); `base` judges the flow's
layout as it stands and `eco` the ECO variant, running the stage first when its result is missing.
On the layout of d381553 the stage, its final report, GDS and fill took about 30 minutes at twelve
threads, with no antenna round (`runs/chip-d381553.rst`, section 5).

The die is 3520 um square. The core is an L, with the die's south-east quarter kept for the two PHY
macros; the specification (Floorplan and clocking, Die and core) derives the outline (`runs/flow-die3520.rst`).

## Targets and results

The table gives each target of the specification against what was measured on the layout of
d381553 after the ECO stage (run chip-d381553, `runs/chip-d381553.rst`, section 6). Sign-off figures
come from the whole `signoff run` of variant `eco`, with its extracted parasitics and 5% OCV; the
function rows come from the same run's function group. Flow figures (global route, first route) are
those of the same run's flow (section 4).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist`, slow corner | >= 0 | +0.152 ns, `u_mover.u_din.state[0]` to `u_sb.ctx_look_tail[5]`; -0.165 ns on the flow's layout before the ECO stage (the stage's own extraction) | sign-off slack |
| Hold, every mode | >= 0 | met; worst +0.054 ns at fast in every mode (`u_sb.g_entry[14].u_entry.uas_tag[2]` to `u_sb.dq_stream[2]`) | sign-off slack |
| Shift mode at 40 ns | setup, hold, removal >= 0 | setup +7.367 ns, hold +0.054 ns, each at its worst corner; the command reports no removal item in `shift` | sign-off slack |
| Clock pin slew at typical | <= 150 ps | pass, 109.73 ps at worst, 0 of 15,794 register pins over | sign-off clocks |
| Port registers near the mean clock arrival | within 1.2 ns | pass, every mode and corner (port skew 0.138 ns at most) | sign-off clocks |
| Slew and capacitance | Liberty and SDC limits | pass in every mode and corner; fanout met | sign-off electrical |
| Crossings of clocks | per the limits | pass, 13 of 13 | sign-off crossings |
| Equivalence, final netlist against synthesis | proved | pass, 6 of 6 | sign-off equiv |
| Final netlist against the RTL (`rtl`) | proved | pass, 6 of 6 items, 15,968 registers (compared with the scan enables at 0; the scan outputs are not compared) | sign-off rtl |
| Power grid connected, IR drop | connected; <= 1.6% | grid pass, 11 of 11; IR pass, 0.552% on VDD (6.6 mV) and 0.513% on VSS (static, estimate for the PHY macros) | sign-off grid, ir |
| Detailed routing and antennas | no violation | flow: 0 router violations after the first route and four antenna rounds (43 nets, then 2, 2 and 1); ECO stage: 150 nets routed again with no antenna violation; sign-off antenna: no net over the ratio; gate antenna ratios on the filled GDS with the macros' wires: none over 220 (6 gates at 201 to 209 stand); sign-off routing: opens, shorts and layers pass; minimum cut markers inside the multi-cut via arrays of the PHY analog straps (pending, `tool:`; the strap check stands in) | flow and ECO logs; sign-off antenna and routing; `make antenna-gds` |
| Global route | no overflow | 0 overflows, 10.68 m; setup +0.061 ns and hold +0.062 ns after the last repair and the antenna repair (global-route parasitics, estimates) | flow global route log (chip-d381553) |
| Utilization over the L | 53% +/- 3 | 53.6% (1.697 mm2 of cells in 96,492 instances, 1.431 mm2 of SRAM, L of 5.837 mm2) with the pad ring left out | `check_floorplan.tcl` on the placed database |
| Die area | at most 12,400,000 um2 (goal) | 12,390,400 um2 (3520 x 3520 um) | floorplan |
| Placed cells | about 101,600 (first estimate 31,000) | 103,739 in the routed chip (1.02 times the plan). The first estimate of 31,000 assumed about 9,000 scan flops against the chip's 15,792 and left out the cells, mostly tie cells and buffers, that the flow adds after synthesis | `check_final.tcl` |
| Decap in every gap, spares within 200 um, spare inputs tied | yes | decap in every row gap that takes `sg13g2_decap_4`; spares met: 123 groups, every input tied, farthest flop 181.0 um | `check_final.tcl` |
| PHY analog nets wired to their pads | yes | every target met, each strap via with the LEF's minimum cuts (150 via ends) | `check_analog_straps.tcl` |
| LVS | every pin and port on its net | pass, 28 of 28 items (347,393 instances, 104,786 nets, 54 ports compared) | sign-off lvs |
| Scan | four balanced chains, shift passes on the final netlist | four chains of 3,948 flops; 4,148 pattern bits through each chain on the final netlist, 0 mismatches | `check_floorplan.tcl`; `make scan-shift` |
| SRAM clocks early (design review DR-12) | 0.6 to 0.8 ns ahead of their own registers at slow, ahead at every corner | 4 pins under 0.6 ns, least 0.282 ns (`g_buf[1]` `A_BIST_CLK`), and 5 over 0.8 ns, most 0.896 ns (`g_buf[2]` `A_BIST_CLK`); all ahead at fast (missed) | `make flow-sram-clocks` on the tree |
| Supply current density | under 70% of the LEF's DC limits | pass: 36.32% of the DC limit at worst, on a VSS Metal1 rail | `check_current_density.py` on the sign-off IR run |
| Control outputs known after reset (four-state) | none unknown | RTL passes; final netlist passes 400 cycles | `make xcheck`; `make xcheck-netlist` |
| Read throughput (`bench_read_mbps`) | >= 255 MB/s | 283 MB/s | sign-off bench, `+test=workload` |
| DMA Setup to first buffer read (`bench_dma_setup_cycles`) | <= 10 core cycles | 6, also directly after a device Data FIS of the same drive or another | sign-off bench, `+test=write` |
| Bench | all runs pass, under 40 s together | pass, 15 of 15 items; the runs took 57 s in all under the sign-off command, over the 40 s, which the command notes and does not fail. `make query-order`, outside the sign-off's runs, fails 4 of 68 tries (pending) | sign-off bench |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | 25 of 30 (83.3%) over all modules (missed by one) and 16 of 20 (80.0%) in control logic; four of the five survivors change nothing at the pins, and the fifth halves the LED hold, which needs about a million core cycles to show (pending; `runs/rtl-defects.rst`, sections 3 and 5) | sign-off mutants |
| Synthesised cells (sign-off `size`) | at most 1.5 times the ceiling of 62,000 | pass, 69,694 cells without buffers and ties (80,836 in all) | sign-off size |
| Coverage | 90% of lines and of branches | pass, 3 of 3 items (97.0% of lines, 94.8% of branches) | sign-off coverage |
| DRC | clean | kit main deck clean; density misses in the 800 um window from (2400, 1200) to (3200, 2000) over the empty USB PHY black box: AFil.g2 and M1Fil.h to M4Fil.h under 25% (missed); the Activ maximum met; the extra rule decks are left out, as the command does at this size | sign-off drc |
| Gate-level runs | every run passes on the synthesised and final netlists | pass, 24 of 24 | sign-off gatesim |
| Hand-off views | each view read back | pass (`HANDOFF PASS`) | `make handoff` beside the sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; open, each on its pending row: mutants, routing (minimum cut, `tool:`) and drc | whole sign-off (`runs/signoff.csv`) |

Open items stand in `signoff/pending`, each with its figure, its cause where found and what was
tried. The project's own checks are `scripts/check_floorplan.tcl`, `scripts/check_final.tcl`,
`scripts/check_analog_straps.tcl`, `scripts/report_sram_clocks.tcl`,
`scripts/check_current_density.py`, `scripts/check_antenna_gds.sh` (`make antenna-gds`: gate antenna
ratios on the filled GDS with the macros' own wires and gates, each layer counted only until a
driver or diode joins the gate, a ratio up to 220 standing), `make scan-shift` and
`make xcheck-netlist`; `make signoff` runs them beside the sign-off command. Each was seen to fail on a bad input. `make txq-commit`
binds a watch on the transmit FIS queue into the bench and passes on this RTL
(`runs/txq-commit.rst`).

## Use

Tools needed: `signoff` (the sign-off command, installed), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with the floorplan check and `signoff run --early`, the four-state reset check, the flop FIFO unit test, and the probe of the GDS antenna check (`make antenna-probe`) |
| `make signoff` | the flow to the filled GDS, the sign-off command, and beside it the project's own checks and the hand-off views (hours, outside CI); `SIGNOFF_VARIANT` names the layout judged: `auto` (the default) the ECO stage's when the routed chip misses timing on its own extraction and the flow's otherwise, `base` the flow's, `eco` the ECO stage's, run first when its result is missing or older than its script |
| `make own-checks` | the floorplan, final-layout, SRAM clock, scan shift, four-state netlist, analog strap and GDS antenna checks on an existing layout |
| `make antenna-gds`, `make antenna-probe` | gate antenna ratios on `7_filled.gds` (about half an hour or more on the chip); the same check on a probe of three inverters, which must fail on the one over the ratio alone |
| `make handoff` | hand-off views of the final database (GDS, LEF, Liberty at three corners, netlists with and without supplies, sign-off SPEF, SDC of func, shift and bist) in `build/handoff`, each read back; `HANDOFF_FROM` names another results folder |
| `make flow-eco` | the ECO stage on the routed database, as variant `eco`, stamped by content so that it does not run again on the same inputs |
| `make flow-eco-if-missed` | the same ECO only when the routed chip misses setup, hold, slew, capacitance or a register clock pin; writes `base` or `eco` to `build/flow/signoff_variant` |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final`, `flow-gds` | flow stages, each stamped; detailed routing is two stamped stages, the first route and the antenna rounds (`flow/antenna_rounds.tcl`: a diode beside every gate of each net over the ratio, then the router again, at most five rounds), and `flow-gds` skips the seal and fill when `7_filled.gds` is stamped |
| `make flow-sram-clocks`, `make current-density` | SRAM clock arrival after the tree; supply current density from the sign-off IR run |
| `make fifo-reset` | unit test of the flop FIFO in Icarus against a far reset that one pointer bit's synchronizer takes one edge ahead of the request's, at 8 and 16 entries |
| `make model` | builds and runs the two Murphi protocol models and their counterexample variants |
| `make xcheck` | four-state reset check in Icarus |
| `make query-order` | the bench run `+test=query_order`, QUERY TASK swept across its command's completion on drives 0 and 1; it fails on the present RTL and passes the target only while `signoff/pending` lists `query_order` |
| `make txq-commit` | the write run with the transmit queue's commit watched from inside the core (`RUNS` for other runs) |
| `make lint` | Verilator lint of the chip |
| `make views` | regenerates the PHY LEF and Liberty views |

Outside the build and CI: `make flow-fix` (`flow/connect_spares.tcl`) joins the spare cells'
supply pins on a finished database, as variant `fix`. It was written for the flow-full2 layout and
runs at commit f309892; the flow has given the spares their supplies itself since then, and the
present layout does not need it. `flow/probe_grt.tcl` and the scripts in `scripts/` that no make
target names (paths, clock arrivals, density windows, pad currents, stage times, the layout picture,
the sign-off summary and the specification's cell table) read results for the run records and the
documents, and gate nothing.

## Layout of the repository

`rtl/` RTL (one module per file), `tb/` and `model/` the testbench and reference model,
`model/murphi/` protocol models, `constraints/` SDC by mode, `flow/` ORFS settings and Tcl hooks,
`views/` PHY abstracts and timing views with their generator, `signoff/` sign-off configuration and
open items, `scripts/` the project's own checks, `tests/cases/` own test inputs, `doc/` the
specification, interface specification, design review and integration notes, `runs/` run records
(`runs/runs.rst` lists them).
