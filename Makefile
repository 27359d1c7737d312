# ============================================================================
# Makefile
# Build, simulation, flow and sign-off targets
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
PDK_ROOT   ?= /opt/pdk
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CONFIG     := signoff/hfbs_chip.toml
THREADS    ?= 4

RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
TB_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
              $(wildcard $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_*_c2_bm_bist.v) \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: all lint sim model views xcheck txq-commit ci ci-function ci-flow signoff own-checks current-density handoff clean

all: lint sim

# ---------------------------------------------------------------- RTL checks
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-ASSIGNIN -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --top-module hfbs_chip $(filter-out rtl/usb_phy_ctrl.sv rtl/sata_phy.sv,$(RTL_FILES)) \
	  tb/usb_phy_ctrl_model.sv tb/sata_dev_pkg.sv tb/hfbs_tb_pkg.sv tb/sata_phy_model.sv \
	  +define+FUNCTIONAL $(KIT_MODELS) 2>&1 | tee $(BUILD)/lint.log | grep -E '^%(Error|Warning-(MULTIDRIVEN|LATCH|WIDTH|CASEINCOMPLETE|COMBDLY))' || true
	@! grep -q '^%Error' $(BUILD)/lint.log

# ---------------------------------------------------------------- bench in Verilator, every run of design.json
sim:
	scripts/run_bench.sh

# ---------------------------------------------------------------- protocol models, outside CI
model:
	scripts/run_models.sh

# ---------------------------------------------------------------- PHY views, generated
views:
	python3 views/make_views.py

# ---------------------------------------------------------------- four-state reset check in Icarus
xcheck:
	scripts/xcheck.sh

# ---------------------------------------------------------------- transmit queue commit watch, outside CI
# Builds the bench with tests/cases/txq_commit_monitor.sv bound into the core
# and runs the write run, or the runs given as RUNS="+test=write +test=fis".
txq-commit:
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) scripts/txq_commit.sh

# ---------------------------------------------------------------- flop FIFO against a skewed far reset, in Icarus
.PHONY: fifo-reset

fifo-reset:
	BUILD_DIR=$(BUILD) scripts/fifo_reset.sh

# ---------------------------------------------------------------- QUERY TASK against completion, outside CI
# The run query_order sweeps a command's completion across the scan of a
# QUERY TASK on drives 0 and 1. It fails on the present RTL: a RESPONSE 08h
# can reach the host after the status of a command that completed just after
# the scan found it. The miss stands in signoff/pending as query_order.
.PHONY: query-order

query-order:
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) RUNS="+test=query_order" scripts/run_bench.sh > $(BUILD)/query_order.log 2>&1; \
	status=$$?; cat $(BUILD)/query_order.log; \
	if grep -q '^FAIL test=query_order' $(BUILD)/query_order.log && grep -q '^query_order ' signoff/pending; then \
	  echo "pending: query_order"; else exit $$status; fi

include $(wildcard flow/flow.mk)
include scripts/netlist_checks.mk

# ---------------------------------------------------------------- CI
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci-function

# The function group, the flow through placement and the reset check run side
# by side: the mutants take most of the first and global placement most of
# the second, and one after the other they took 37 to 44 min.
ci:
	$(MAKE) --no-print-directory --output-sync=target -j 3 ci-function flow-ci xcheck fifo-reset antenna-probe FLOW_CORES=6

# ---------------------------------------------------------------- full sign-off, outside CI
# Rebuilds the chip from RTL to the filled GDS, runs the sign-off command and
# the project's own checks, and fails if any of them fails. A missed target of
# an own check passes only while signoff/pending lists it. The hand-off views
# are built beside the sign-off command and wait for its SPEF files, which
# must be newer than the stamp signoff.start, until signoff.end shows that
# the command has ended.
# With SIGNOFF_VARIANT=auto, the flow's layout goes through
# flow-eco-if-missed: a routed chip that still misses timing on its own
# extraction is repaired and routed again as variant eco, and sign-off judges
# the variant that it names. base or eco judge that variant as it stands.
# The default is auto: on the layout of 51cc54b the stage, with the flow's
# antenna rounds on its route, ran to its end and took setup from -0.884 ns
# to met (runs/eco-51cc54b.rst).
SIGNOFF_VARIANT ?= auto
SIGNOFF_LAYOUT   = $(if $(filter auto,$(SIGNOFF_VARIANT)),flow-eco-if-missed,$(if $(filter $(ECO_VARIANT),$(SIGNOFF_VARIANT)),flow-eco,flow-gds))
SIGNOFF_CHOICE   = $(if $(filter auto,$(SIGNOFF_VARIANT)),$$(cat $(ECO_CHOICE)),$(SIGNOFF_VARIANT))
FINAL_DIR = $(BUILD)/flow/results/ihp-sg13g2/hfbs_chip/$(SIGNOFF_VARIANT)
OWN_DIR   = $(BUILD)/own

# The own checks and the hand-off views run beside the sign-off command; the
# current density check reads its IR results and follows it.
signoff: $(SIGNOFF_LAYOUT) flow-views-build
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/signoff.end
	touch $(OWN_DIR)/signoff.start
	status=0; variant=$(SIGNOFF_CHOICE); \
	$(MAKE) --no-print-directory handoff SIGNOFF_VARIANT=$$variant HANDOFF_WAIT=7200 HANDOFF_AFTER=$(OWN_DIR)/signoff.start \
	  HANDOFF_UNTIL=$(OWN_DIR)/signoff.end > $(OWN_DIR)/handoff.log 2>&1 & handoff=$$!; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_VARIANT=$$variant > $(OWN_DIR)/own_checks.log 2>&1 & own=$$!; \
	signoff run $(CONFIG) -D variant=$$variant $(SIGNOFF_ARGS) --out $(BUILD)/signoff/hfbs_chip || status=1; \
	touch $(OWN_DIR)/signoff.end; \
	wait $$own || status=1; \
	cat $(OWN_DIR)/own_checks.log; \
	$(MAKE) --no-print-directory current-density SIGNOFF_VARIANT=$$variant > /dev/null 2>&1; \
	scripts/check_pending.sh $(OWN_DIR)/current_density.log current || status=1; \
	wait $$handoff || status=1; \
	grep -E '^HANDOFF' $(OWN_DIR)/handoff.log || echo "hand-off views did not finish"; \
	exit $$status

own-checks:
	mkdir -p $(OWN_DIR)
	status=0; \
	CHECK_ODB=$(BUILD)/flow/results/ihp-sg13g2/hfbs_chip/base/3_place.odb CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(OWN_DIR)/check_floorplan.log 2>&1; \
	scripts/check_pending.sh $(OWN_DIR)/check_floorplan.log floorplan || status=1; \
	CHECK_ODB=$(FINAL_DIR)/6_final.odb openroad -no_init -exit scripts/check_final.tcl > $(OWN_DIR)/check_final.log 2>&1; \
	scripts/check_pending.sh $(OWN_DIR)/check_final.log final || status=1; \
	$(MAKE) --no-print-directory flow-sram-clocks SRAM_CLOCKS_DIR=$(abspath $(OWN_DIR))/sram_clocks || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_DIR)/6_final.v > $(OWN_DIR)/scan_shift.log 2>&1 || status=1; \
	grep -E '^SCAN (PASS|FAIL)' $(OWN_DIR)/scan_shift.log || echo "scan shift did not finish"; \
	$(MAKE) --no-print-directory xcheck-netlist NETLIST=$(FINAL_DIR)/6_final.v > $(OWN_DIR)/xcheck_netlist.log 2>&1 || status=1; \
	grep -E '^XCHECK' $(OWN_DIR)/xcheck_netlist.log || echo "netlist four-state check did not finish"; \
	CHECK_ODB=$(FINAL_DIR)/6_final.odb openroad -no_init -exit scripts/check_analog_straps.tcl > $(OWN_DIR)/analog_straps.log 2>&1 || status=1; \
	grep -E '^check_analog_straps' $(OWN_DIR)/analog_straps.log || echo "analog strap check did not finish"; \
	$(MAKE) --no-print-directory antenna-gds || status=1; \
	exit $$status

# ---------------------------------------------------------------- gate antenna ratios on the filled GDS
# Macro wires and gates included, each layer counted only until a driver or
# diode joins the gate (scripts/check_antenna_gds.sh). It takes about half an
# hour on the chip, so it runs with the own checks and outside CI; its probe
# runs in CI.
ANTENNA_THREADS ?= 4

.PHONY: antenna-gds antenna-probe

antenna-gds:
	mkdir -p $(OWN_DIR)
	scripts/check_antenna_gds.sh $(FINAL_DIR)/7_filled.gds hfbs_chip $(OWN_DIR)/antenna_gds $(ANTENNA_THREADS) \
	  > $(OWN_DIR)/antenna_gds.log 2>&1; \
	scripts/check_pending.sh $(OWN_DIR)/antenna_gds.log gds

# The probe holds an inverter over the ratio, one within the 220 that may
# stand and one far over it but joined to a diode on Metal2; the check must
# find exactly the first.
PROBE_DIR = $(BUILD)/antenna_probe

antenna-probe:
	mkdir -p $(PROBE_DIR)
	python3 tests/cases/antenna_probe.py $(PDK_ROOT) $(PROBE_DIR)/probe.gds
	scripts/check_antenna_gds.sh $(PROBE_DIR)/probe.gds antenna_probe $(PROBE_DIR) 2 > $(PROBE_DIR)/check.log 2>&1; \
	cat $(PROBE_DIR)/check.log; \
	grep -q '^FAIL: metal ratio over 220 at 2 gates, worst 414.4 on Metal2 at (0.65, ' $(PROBE_DIR)/check.log && \
	test "$$(grep -c '^  stands: 210.4 on Metal2 at (60.65, ' $(PROBE_DIR)/check.log)" = 2 && \
	grep -q '^check_gds: 24 markers read, 4 gates over the kit.s metal ratio, 2 over 220, 0 markers of other rules$$' $(PROBE_DIR)/check.log && \
	! grep -q '(12[0-9]\.' $(PROBE_DIR)/check.log && \
	echo "antenna probe: the check finds the inverter over the ratio and only that one" || \
	{ echo "antenna probe: FAIL, the check did not give the probe's expected result"; exit 1; }

# ---------------------------------------------------------------- supply current density, from the sign-off IR run
FLOW_HOME ?= /opt/orfs/flow

current-density:
	mkdir -p $(OWN_DIR)
	set -o pipefail; openroad -python -no_init -exit scripts/check_current_density.py \
	  --odb $(FINAL_DIR)/6_final.odb --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --limit-pct 70 $(BUILD)/signoff/hfbs_chip/ir/*.current.csv 2>&1 | tee $(OWN_DIR)/current_density.log

# ---------------------------------------------------------------- hand-off views, from the final database
# GDS, LEF, Liberty, netlists, SPEF and SDC in one folder, each read back
# once. HANDOFF_FROM may name another results folder. The GDS is the file
# that the sign-off configuration names for the variant, and the SPEF that
# of the sign-off run (scripts/handoff.sh).
HANDOFF_FROM    ?= $(FINAL_DIR)
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_SPEF    ?= $(BUILD)/signoff/hfbs_chip/parasitics
HANDOFF_WAIT    ?= 0
HANDOFF_THREADS ?= 2
SIGNOFF_GDS      = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open("$(CONFIG)", "rb"))["files"]["gds"].replace("$$variant", sys.argv[1]))' $(SIGNOFF_VARIANT))
HANDOFF_GDS     ?= $(if $(filter $(FINAL_DIR),$(HANDOFF_FROM)),$(SIGNOFF_GDS),$(HANDOFF_FROM)/$(notdir $(SIGNOFF_GDS)))

handoff:
	HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_GDS=$(HANDOFF_GDS) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WAIT=$(HANDOFF_WAIT) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_AFTER=$(HANDOFF_AFTER) HANDOFF_UNTIL=$(HANDOFF_UNTIL) \
	  FLOW_HOME=$(FLOW_HOME) FLOW_CONFIG=$(FLOW_CONFIG) FLOW_WORK=$(FLOW_WORK) \
	  scripts/handoff.sh

clean:
	rm -rf $(BUILD)/*
