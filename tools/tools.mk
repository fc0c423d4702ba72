# Tool invocations

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# Timing sessions of the project's own checks
PNR_SESSION = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
SYNTH_EFFORT ?= medium

# Synthesis of one level: $(1) design, $(2) threads
define run_synth
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_THREADS=$(2) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIB_LIST=$(LIB_LIST_SS) SYNTH_LEF_LIST=$(LEF_LIST) SYNTH_DONT_USE=$(DONT_USE) \
	SYNTH_MACRO_LIBS="$(SYNTH_LIBS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_RTL_LIST=$(BUILD)/$(1)/rtl.txt SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	SYNTH_STAGES=$(BUILD)/$(1)/stages $(if $(PENDING_DEPTH),PENDING_DEPTH=$(PENDING_DEPTH)) \
	$(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -E "FLOW-040|error|Error" $(BUILD)/$(1)/synth.log || true
endef

# Hooks that a level's settings source, beside the flow's own files
HOOK_FILES_tra_top := tools/hooks/settings.tcl

# Layout step: $(1) design, $(2) threads, $(3) script, $(4) log name, $(5) corners
define run_pnr
	$(PNR_ENV) PNR_HOOKS=tools/hooks CORNERS="$(or $(5),SS)" DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(SDC_$(1)) \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS_SS="$(MACRO_LIBS_SS_$(1))" \
	MACRO_LIBS_TT="$(MACRO_LIBS_TT_$(1))" MACRO_LIBS_FF="$(MACRO_LIBS_FF_$(1))" \
	$(PNR_TOOL) -exit -no_splash -threads $(2) -log $(BUILD)/$(1)/$(4).log $(3) > /dev/null 2>&1 \
	|| { tail -30 $(BUILD)/$(1)/$(4).log; exit 1; }
	grep -E "^(floorplan|scan|place|timing|route|clock|fast_hold|test_clock|setup_eco|port_clock|vt_swap|clock_spread|shift_hold|grid_eco|setup):|^Total |GRT-9012|GRT-0096" $(BUILD)/$(1)/$(4).log || true
endef

# Timing view of a placed level at one corner, in a session of its own: $(1) design, $(2) corner
define run_view
	$(PNR_ENV) CORNERS=$(2) VIEW_CORNER=$(2) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(BUILD)/$(1)/abstract/views.sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS_$(2)="$(MACRO_LIBS_$(2)_$(1))" \
	$(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/abstract/$(2).log flow/lib/abstract.tcl > /dev/null 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/abstract/$(2).log; exit 1; }

endef

# Equivalence of a layout's netlist with the RTL: $(1) design, $(2) database
define run_equiv
	$(PYTHON) tools/equiv.py --design $(1) --layout $(2) --rtl $(BUILD)/$(1)/rtl.txt --stages $(BUILD)/$(1)/stages \
		--libs $(LIB_LIST_SS) $(SYNTH_LIBS_$(1)) --blackbox $(BLACKBOXES_$(1)) --clocks $(EQUIV_CLOCKS) \
		$(if $(EQUIV_DERIVED_$(1)),--several-clocks) --work $(BUILD)/$(1)/equiv --threads $(BIG_THREADS)
endef

# Four-state simulation: RTL, and netlists without timing
FOUR_STATE_SIM := poppy sim --threads 4
NETLIST_SIM := poppy sim -nospecify --threads 4
