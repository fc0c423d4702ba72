# Scan shift simulation of a stitched level

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/scan
CASES := $(ROOT)/tests/cases/scan
LEVEL ?= tra_part

# Layout to shift, by default the latest stage of the level under build/
DEF ?=
LAYOUT := $(if $(DEF),--def $(abspath $(DEF)))

include $(ROOT)/tools/tools.mk

.PHONY: all scan cases

all: scan cases

scan:
	python3 run_scan.py $(LEVEL) $(LAYOUT) --work $(BUILD)/$(LEVEL) --simulator "$(NETLIST_SIM)"

# Each case must break a chain that both the trace and the shift see
cases:
	@for generator in $(CASES)/*.py; do \
	  name=$$(basename $$generator .py); \
	  echo "scan case: $$name on $(LEVEL)"; \
	  python3 run_scan.py $(LEVEL) $(LAYOUT) --work $(BUILD)/$(LEVEL)_$$name --case $$generator --expect fail \
	    --simulator "$(NETLIST_SIM)" || exit 1; \
	done
