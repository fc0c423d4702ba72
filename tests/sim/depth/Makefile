# Partition at pending depths 12 and 32, back-to-back traffic at the largest latency

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/sim/depth
DEPTHS   ?= 12 32
RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/tra_part.json'))['files']))")
SOURCES  := $(addprefix $(ROOT)/,$(RTL)) $(ROOT)/tb/part/tra_part_env.sv $(CURDIR)/tra_part_depth_top.sv
VERILATE := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

# Kit cells that the RTL instantiates are read as libraries
KIT_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
ifeq ($(KIT_CELLS),)
  $(error no ASAP7 cell models under FLOW_HOME=$(FLOW_HOME))
endif

.PHONY: all clean $(addprefix depth-,$(DEPTHS))

all: $(addprefix depth-,$(DEPTHS))

$(addprefix depth-,$(DEPTHS)): depth-%:
	@echo "building the partition at PENDING_DEPTH $*"
	$(VERILATE) --top-module tra_part_depth_top -GPENDING_DEPTH=$* --Mdir $(BUILD)/obj_$* $(addprefix -v ,$(KIT_CELLS)) $(SOURCES) > $(BUILD)/build_$*.log 2>&1 || \
	  { tail -20 $(BUILD)/build_$*.log; exit 1; }
	@echo "running back-to-back traffic at latency 2 x $* - 1"
	cd $(ROOT) && $(BUILD)/obj_$*/Vtra_part_depth_top +test=maxlat | tee $(BUILD)/run_$*.log
	@grep '^BENCH ' $(BUILD)/run_$*.log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q '^BENCH FAIL' $(BUILD)/run_$*.log || \
	  { echo "depth $*: FAIL"; exit 1; }
	@echo "depth $*: PASS"

$(addprefix depth-,$(DEPTHS)): | $(BUILD)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
