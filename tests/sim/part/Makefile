# Partition runs beyond the sign-off bench's twelve: a stalled data lane, second bursts, a disable in the start-up window and each lane stalled past its burst credits

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/sim/part
TESTS    ?= lane_stall second_burst startup_stop credit_stall
RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/tra_part.json'))['files']))")
SOURCES  := $(addprefix $(ROOT)/,$(RTL)) $(ROOT)/tb/part/tra_part_env.sv $(ROOT)/tb/tra_part_tb.sv
VERILATE := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Kit cells that the RTL instantiates are read as libraries
KIT_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
ifeq ($(KIT_CELLS),)
  $(error no ASAP7 cell models under FLOW_HOME=$(FLOW_HOME))
endif

.PHONY: all clean $(addprefix run-,$(TESTS))

all: $(addprefix run-,$(TESTS))

$(BUILD)/obj/Vtra_part_tb: $(SOURCES) | $(BUILD)
	@echo "building the partition testbench"
	$(VERILATE) --top-module tra_part_tb --Mdir $(BUILD)/obj $(addprefix -v ,$(KIT_CELLS)) $(SOURCES) > $(BUILD)/build.log 2>&1 || \
	  { tail -20 $(BUILD)/build.log; exit 1; }

$(addprefix run-,$(TESTS)): run-%: $(BUILD)/obj/Vtra_part_tb
	@echo "running +test=$*"
	cd $(ROOT) && $(BUILD)/obj/Vtra_part_tb +test=$* | tee $(BUILD)/run_$*.log | grep -v '^SIGNOFF'
	@grep '^BENCH ' $(BUILD)/run_$*.log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q '^BENCH FAIL' $(BUILD)/run_$*.log || \
	  { echo "$*: FAIL"; exit 1; }
	@echo "$*: PASS"

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
