# ============================================================================
# flow.mk
# Make targets for the flow through placement
# ============================================================================

# Included by the top Makefile, from the project root.

FLOW_CONFIG  ?= $(CURDIR)/flow/config.mk
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/hfbs_chip/$(FLOW_VARIANT)
FLOW_PLACED   = $(FLOW_RESULTS)/3_place.odb

# The flow's own makefile is serial: run from a parallel make, it looks for
# stage results before they are written.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)

PHY_VIEWS = views/usb_phy_ctrl.lef views/sata_phy.lef \
            $(foreach m,usb_phy_ctrl sata_phy,$(foreach c,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,views/$(m)_$(c).lib))

.PHONY: flow-views flow-views-build flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-gds flow-check flow-early flow-ci flow-sram-clocks flow-eco flow-eco-if-missed flow-fix

# ---------------------------------------------------------------- PHY views
# The flow reads the committed views; a fresh copy under build/ lets sign-off
# compare the two.
flow-views:
	@for view in $(PHY_VIEWS); do \
	  test -f $$view || { echo "flow.mk: $$view is missing, run python3 views/make_views.py"; exit 1; }; \
	done

flow-views-build:
	mkdir -p $(FLOW_WORK)/views
	python3 views/make_views.py $(FLOW_WORK)/views

# ---------------------------------------------------------------- stages
flow-synth: flow-views
	$(ORFS) synth

flow-floorplan: flow-views
	$(ORFS) floorplan

flow-place: flow-views
	$(ORFS) place

flow-cts: flow-views
	$(ORFS) cts

flow-grt: flow-views
	$(ORFS) grt

flow-route: flow-views
	$(ORFS) route

# The PHY macros are black boxes with abstracts only, so their cells stay
# empty in the merged GDS, like the SRAMs' placeholder cells.
GDS_EMPTY = RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|usb_phy_ctrl|sata_phy

# Stage by stage, each stamped as it ends (scripts/flow_stamp.sh): a run that
# stops between stages resumes, in a new checkout of the same content on the
# same build folder, after its last finished stage.
STAMP = FLOW_HOME=$(FLOW_HOME) scripts/flow_stamp.sh
STAMP_ARGS = $(CURDIR) $(FLOW_CORES) $(FLOW_VARIANT) $(FLOW_WORK)

# Detailed routing is split in two stages, each stamped: the first route
# (droute), with the flow's own antenna loop turned off, and the antenna
# rounds (antenna, flow/antenna_rounds.tcl), so that a run stopped in the
# rounds resumes after the first route. At 7db51df's predecessor the first
# route took 2 h and the five rounds 3 h 35 min (runs/verdict.rst).
flow-final: flow-views
	$(STAMP) resume $(STAMP_ARGS)
	for stage in synth floorplan place cts grt; do \
	  $(ORFS) $$stage && $(STAMP) mark $(STAMP_ARGS) $$stage || exit 1; \
	done
	if $(STAMP) current $(STAMP_ARGS) droute; then \
	  echo "flow.mk: the first detailed route is stamped for these inputs, not run again"; \
	else \
	  rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_first.odb && \
	  $(ORFS) do-5_2_route SKIP_ANTENNA_REPAIR_POST_DRT=1 && \
	  test -s $(FLOW_RESULTS)/5_2_route.odb && \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_first.odb && \
	  $(STAMP) mark $(STAMP_ARGS) droute || exit 1; \
	fi
	if $(STAMP) current $(STAMP_ARGS) antenna; then \
	  echo "flow.mk: the antenna rounds are stamped for these inputs, not run again"; \
	else \
	  rm -f $(FLOW_RESULTS)/5_2_route_antenna.odb && \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/antenna_rounds.tcl RUN_LOG_NAME_STEM=5_2_antenna run && \
	  test -s $(FLOW_RESULTS)/5_2_route_antenna.odb && \
	  cp $(FLOW_RESULTS)/5_2_route_antenna.odb $(FLOW_RESULTS)/5_2_route.odb && \
	  $(STAMP) mark $(STAMP_ARGS) antenna || exit 1; \
	fi
	$(ORFS) route && $(STAMP) mark $(STAMP_ARGS) route
	$(ORFS) finish GDS_ALLOW_EMPTY='$(GDS_EMPTY)'
	$(STAMP) mark $(STAMP_ARGS) finish

# Seal ring and fill on the merged GDS. The fill works tile by tile in
# processes of its own; at two it took 19 min of make signoff at 2050071.
FILL_THREADS ?= 6

flow-gds: flow-final
	if $(STAMP) current $(STAMP_ARGS) fill; then \
	  echo "flow.mk: 7_filled.gds is stamped for these inputs, seal and fill not run again"; \
	else \
	  FILL_THREADS=$(FILL_THREADS) scripts/finish_gds.sh $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/7_filled.gds && \
	  $(STAMP) mark $(STAMP_ARGS) fill; \
	fi

# ---------------------------------------------------------------- spare supplies
# Joins the spare cells' supply pins on a finished database, in a variant of
# its own; the layout and netlist are unchanged and are copied.
FIX_FROM    ?= base
FIX_VARIANT ?= fix
FIX_SOURCE   = $(FLOW_WORK)/results/ihp-sg13g2/hfbs_chip/$(FIX_FROM)
FIX_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/hfbs_chip/$(FIX_VARIANT)

flow-fix:
	mkdir -p $(FIX_RESULTS)
	FIX_ODB=$(FIX_SOURCE)/6_final.odb FIX_OUT=$(FIX_RESULTS)/6_final.odb \
	  openroad -no_init -exit flow/connect_spares.tcl
	cp $(FIX_SOURCE)/6_final.v $(FIX_SOURCE)/6_final.sdc $(FIX_SOURCE)/6_final.gds $(FIX_SOURCE)/7_filled.gds $(FIX_RESULTS)/

# ---------------------------------------------------------------- ECO
# Timing repair on the routed chip with its own extraction, in a variant of
# its own (flow/eco.tcl), then the flow's antenna rounds on its route, the
# fill stage's hook and fillers (eco.tcl with ECO_FINISH), and the flow's
# final report, GDS, seal ring and fill. flow-eco
# always repairs and routes. flow-eco-if-missed leaves a chip that meets
# timing alone and writes the variant to judge, base or eco, to ECO_CHOICE.
ECO_FROM     ?= base
ECO_VARIANT  ?= eco
ECO_SOURCE    = $(FLOW_WORK)/results/ihp-sg13g2/hfbs_chip/$(ECO_FROM)
ECO_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/hfbs_chip/$(ECO_VARIANT)
ECO_CHOICE    = $(FLOW_WORK)/signoff_variant
ORFS_ECO = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_CORES)

# The ECO variant is stamped with a hash of the stage's script, the source's
# fill stamp, the thread count and the choice of ECO_IF_MISSED, so that a new
# checkout of the same content on the same build folder does not run it again.
ECO_STAMP = $(ECO_RESULTS)/stamps/eco
eco_hash  = { sha256sum flow/eco.tcl flow/antenna_rounds.tcl; cat $(ECO_SOURCE)/stamps/fill; echo $(FLOW_CORES) $(1); } | sha256sum | cut -d' ' -f1
eco_current = test -s $(ECO_SOURCE)/stamps/fill && test -s $(ECO_STAMP) && \
  test "$$(cat $(ECO_STAMP))" = "$$($(call eco_hash,$(1)))" && \
  { test -s $(ECO_RESULTS)/7_filled.gds || test -f $(ECO_RESULTS)/6_eco_clean; }

.PHONY: eco-run

eco-run:
	mkdir -p $(ECO_RESULTS)/stamps
	rm -f $(ECO_STAMP) $(ECO_RESULTS)/6_eco_clean $(ECO_RESULTS)/5_2_route_first.odb $(ECO_RESULTS)/5_2_route_antenna.odb \
	  $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/7_filled.gds
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_IF_MISSED=$(ECO_IF_MISSED) \
	  ECO_ODB=$(ECO_SOURCE)/5_2_route.odb ECO_SDC=$(ECO_SOURCE)/6_final.sdc \
	  ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules run
	test -f $(ECO_RESULTS)/5_2_route_first.odb -o -f $(ECO_RESULTS)/6_eco_clean
	test -f $(ECO_RESULTS)/6_eco_clean || { cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc && \
	  $(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/antenna_rounds.tcl RUN_LOG_NAME_STEM=6_eco_antenna run && \
	  $(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_finish ECO_FINISH=1 \
	    ECO_ODB=$(ECO_RESULTS)/5_2_route_antenna.odb ECO_SDC=$(ECO_SOURCE)/6_final.sdc \
	    ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules run && \
	  test -f $(ECO_RESULTS)/6_1_fill.odb; }
	test -f $(ECO_RESULTS)/6_eco_clean || $(ORFS_ECO) do-6_final.sdc do-6_report do-gds GDS_ALLOW_EMPTY='$(GDS_EMPTY)'
	test -f $(ECO_RESULTS)/6_eco_clean || \
	  FILL_THREADS=$(FILL_THREADS) scripts/finish_gds.sh $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/7_filled.gds
	$(call eco_hash,$(ECO_IF_MISSED)) > $(ECO_STAMP)

# The ECO starts from the routed database of the source variant, whose final
# report, GDS and fill come first.
$(ECO_SOURCE)/6_final.odb:
	$(MAKE) --no-print-directory flow-gds FLOW_VARIANT=$(ECO_FROM)

flow-eco: $(ECO_SOURCE)/6_final.odb
	if $(call eco_current,0); then \
	  echo "flow.mk: variant $(ECO_VARIANT) is stamped for these inputs, the ECO is not run again"; \
	else \
	  $(MAKE) --no-print-directory eco-run ECO_IF_MISSED=0; \
	fi

flow-eco-if-missed: flow-gds
	if $(call eco_current,1); then \
	  echo "flow.mk: variant $(ECO_VARIANT) is stamped for these inputs, the ECO is not run again"; \
	else \
	  $(MAKE) --no-print-directory eco-run ECO_IF_MISSED=1; \
	fi
	if test -f $(ECO_RESULTS)/6_eco_clean; then echo $(ECO_FROM); else echo $(ECO_VARIANT); fi > $(ECO_CHOICE)
	@echo "flow.mk: sign-off judges variant $$(cat $(ECO_CHOICE))"

# ---------------------------------------------------------------- checks
# Floorplan, scan and layer targets, the grid's connectivity and legal macros
flow-check:
	CHECK_ODB=$(FLOW_PLACED) CHECK_CONFIG=$(FLOW_CONFIG) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Constraints of every mode on the placed database: unconstrained endpoints,
# names that match nothing, exceptions and the limits' budgets
flow-early:
	signoff run signoff/hfbs_chip.toml --early $(FLOW_PLACED)

# SRAM clock arrival against the registers and the hold buffers after the
# tree, one corner a session (design review DR-12). A late SRAM clock passes
# only while signoff/pending lists it.
SRAM_CLOCKS_DIR ?= $(FLOW_WORK)/sram_clocks

flow-sram-clocks:
	mkdir -p $(SRAM_CLOCKS_DIR)
	status=0; \
	for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/report_sram_clocks.tcl \
	    REPORT_ODB=4_1_cts.odb REPORT_SDC=4_cts.sdc REPORT_OUT=$(SRAM_CLOCKS_DIR)/$$corner.txt \
	    RUN_LOG_NAME_STEM=sram_clocks_$$corner run > $(SRAM_CLOCKS_DIR)/$$corner.log 2>&1; \
	  scripts/check_pending.sh $(SRAM_CLOCKS_DIR)/$$corner.txt sram || status=1; \
	done; \
	exit $$status

# CI: flow through placement on a clean checkout, then both checks. A missed
# floorplan target passes only while its row stands in signoff/pending.
flow-ci: flow-place
	CHECK_ODB=$(FLOW_PLACED) CHECK_CONFIG=$(FLOW_CONFIG) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_WORK)/check_floorplan.log 2>&1 || true
	scripts/check_pending.sh $(FLOW_WORK)/check_floorplan.log
	signoff run signoff/hfbs_chip.toml --early $(FLOW_PLACED) --out $(FLOW_WORK)/early
