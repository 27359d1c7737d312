# ============================================================================
# netlist_checks.mk
# Scan shift and four-state reset checks on a chip netlist
# ============================================================================

NETLIST     ?= build/flow/results/ihp-sg13g2/hfbs_chip/base/6_final.v
FAULTS      := $(BUILD)/faults
RESET_FAULT ?= u_core.u_io.hold_ticks[25]

.PHONY: scan-shift xcheck-netlist scan-shift-faults xcheck-netlist-fault

# ---------------------------------------------------------------- checks
scan-shift:
	BUILD_DIR=$(BUILD) scripts/scan_shift.sh $(NETLIST)

xcheck-netlist:
	BUILD_DIR=$(BUILD) scripts/xcheck_netlist.sh $(NETLIST)

# ---------------------------------------------------------------- broken copies that must fail
# Each target passes only when the simulation itself ran and reported the
# fault, so that a copy that does not build is not taken for a caught fault.
scan-shift-faults:
	@mkdir -p $(FAULTS)
	@for mode in tie swap; do \
	  python3 scripts/netlist_faults.py scan $(NETLIST) $(FAULTS)/scan_$$mode.v --chain 2 --mode $$mode || exit 1; \
	  BUILD_DIR=$(FAULTS)/$$mode scripts/scan_shift.sh $(FAULTS)/scan_$$mode.v; \
	  if ! grep -q '^SCAN FAIL' $(FAULTS)/$$mode/scan_shift/shift.log; then \
	    echo "the chain fault ($$mode) was not caught"; exit 1; \
	  fi; \
	done
	@echo "both chain faults were caught"

# The host LED's stretch counter holds its value while no tick comes, so
# without its reset it stays unknown and so does led_host.
xcheck-netlist-fault:
	@mkdir -p $(FAULTS)
	python3 scripts/netlist_faults.py reset $(NETLIST) $(FAULTS)/reset_cut.v --flop '$(RESET_FAULT)'
	-BUILD_DIR=$(FAULTS)/reset scripts/xcheck_netlist.sh $(FAULTS)/reset_cut.v
	@grep -q 'unknown pad: led_host' $(FAULTS)/reset/xcheck_netlist/reset.log || \
	  { echo "the cut reset was not caught"; exit 1; }
	@echo "the cut reset was caught on led_host"
