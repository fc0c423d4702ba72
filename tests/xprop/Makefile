# Four-state power-on check of the top

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/xprop
CASES := $(ROOT)/tests/cases/xprop

include $(ROOT)/tools/tools.mk

.PHONY: all xprop cases

all: xprop cases

xprop:
	python3 run_xprop.py --source $(ROOT) --work $(BUILD)/design --simulator "$(FOUR_STATE_SIM)"

# Each case must end in unknown outputs
cases:
	@for patch in $(CASES)/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  echo "xprop case: $$name"; \
	  python3 run_xprop.py --source $(ROOT) --work $(BUILD)/$$name --patch $$patch --expect fail \
	    --simulator "$(FOUR_STATE_SIM)" || exit 1; \
	done
