# Protocol models

RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
BUILD ?= ../build/model
LIMIT ?= 300

# tracker_ring.m is checked in two runs, one per table group
TRACKER := s/^  TABLES: 3;/  TABLES: 1;/; s/^  TIMES: 20;/  TIMES: 16;/; s/^  OLD: 20;/  OLD: 16;/; s/^  SLOTS: 10;/  SLOTS: 8;/
RING := s/^  TABLES: 3;/  TABLES: 2;/

# Build and run one verifier: name, source, sed edit, expected assertion
# (empty when the model must pass)
define verify
	@mkdir -p $(BUILD)
	@echo "model $(1): generating"
	@sed '$(3)' $(2) > $(BUILD)/$(1).m
	@$(RUMUR) --quiet --deadlock-detection stuck --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "model $(1): checking, log in $(BUILD)/$(1).log"
	@start=$$(date +%s); timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	grep -v 'thread [0-9]*:' $(BUILD)/$(1).log | grep -A2 -E 'error trace for|No error found|errors? found' | grep -v '^--$$' ; \
	grep -E '^[[:space:]]*[0-9]+ states' $(BUILD)/$(1).log; \
	echo "model $(1): status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ -z '$(4)' ]; then \
	  [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log || { echo "model $(1): FAILED"; exit 1; }; \
	else \
	  [ $$status -eq 1 ] && grep -q '$(4)' $(BUILD)/$(1).log || { echo "model $(1): expected counterexample not found"; exit 1; }; \
	  echo "model $(1): counterexample found as expected"; \
	fi
endef

.PHONY: all cmd_burst tracker ring counterexamples test clean

all: cmd_burst tracker ring

cmd_burst:
	$(call verify,cmd_burst,cmd_burst.m,,)

tracker:
	$(call verify,tracker,tracker_ring.m,$(TRACKER),)

ring:
	$(call verify,ring,tracker_ring.m,$(RING),)

# Each earlier form of the models must still fail
counterexamples:
	$(call verify,stop_margin,cmd_burst.m,s/^  STOP_MARGIN: 5;/  STOP_MARGIN: 8;/,legal traffic gave a burst without command)
	$(call verify,no_seen_bit,cmd_burst.m,s/^  SEEN_BIT: true;/  SEEN_BIT: false;/,second record or loss for one slot)
	$(call verify,pointer_stage,tracker_ring.m,$(RING); s/^  SAME_STAGE_POINTER: true;/  SAME_STAGE_POINTER: false;/,command overwrote another slot)
	$(call verify,row_before_ap,tracker_ring.m,$(TRACKER); s/^  AP_BEFORE_ROW: true;/  AP_BEFORE_ROW: false;/,lookup differs from the reference tracker)
	$(call verify,no_bypass,tracker_ring.m,$(TRACKER); s/^  BYPASS: true;/  BYPASS: false;/,lookup differs from the reference tracker)

test:
	python3 -m unittest -v test_tra_ref

clean:
	rm -rf $(BUILD)
