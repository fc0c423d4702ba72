# Arklow-TRA build

DESIGNS := tra_part tra_top
BUILD := build
PLATFORM := $(BUILD)/platform
KIT := $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR := /opt/signoff

# Left empty, so that synthesis keeps the RTL's PENDING_DEPTH. Sizing studies set it on the command line.
PENDING_DEPTH ?=
PYTHON := python3

# Threads: big jobs take 8, and at most two of them run at once
BIG_THREADS := 8
THREADS := 4

# Run-time platform
LEF_LIST := $(PLATFORM)/lef.txt
LIB_LIST_SS := $(PLATFORM)/lib_SS.txt
LIB_LIST_TT := $(PLATFORM)/lib_TT.txt
LIB_LIST_FF := $(PLATFORM)/lib_FF.txt
DONT_USE := $(PLATFORM)/dont_use.txt
CLOCK_CELLS := $(PLATFORM)/clock_cells.txt
RC_TCL := $(PLATFORM)/layer_rc.tcl
TRACKS_TCL := $(KIT)/openRoad/make_tracks.tcl
PLATFORM_FILES := $(LEF_LIST) $(LIB_LIST_SS) $(LIB_LIST_TT) $(LIB_LIST_FF) $(DONT_USE) $(RC_TCL)
PLACE_SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R

# Partition sources and views
RTL_tra_part = rtl/common/tra_config.sv $(filter-out rtl/common/tra_config.sv,$(sort $(wildcard rtl/part/*.sv) $(wildcard rtl/common/*.sv)))
SDC_tra_part = constraints/tra_part_func.sdc
SHIFT_SDC_tra_part = constraints/tra_part_shift.sdc
MACRO_LEFS_tra_part = $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram7_64x256.lef
PART_MACRO_LIBS = $(KIT)/lib/NLDM/fakeregfile_64x64.lib $(KIT)/lib/NLDM/fakeram7_64x256.lib
MACRO_LIBS_SS_tra_part = $(PART_MACRO_LIBS)
MACRO_LIBS_TT_tra_part = $(PART_MACRO_LIBS)
MACRO_LIBS_FF_tra_part = $(PART_MACRO_LIBS)
SYNTH_LIBS_tra_part = $(PART_MACRO_LIBS)
BLACKBOXES_tra_part =

# Top sources and views, with the placed partition's abstract
ABSTRACT := $(BUILD)/tra_part/abstract
ABSTRACT_VIEWS := $(ABSTRACT)/tra_part.lef $(foreach corner,SS TT FF,$(ABSTRACT)/tra_part_$(corner).lib \
	$(ABSTRACT)/tra_part_$(corner).latency)
RTL_tra_top = rtl/common/tra_config.sv $(filter-out rtl/common/tra_config.sv,$(sort $(wildcard rtl/top/*.sv) $(wildcard rtl/common/*.sv) rtl/part/tra_part.sv))
SDC_tra_top = constraints/tra_top_func.sdc
SHIFT_SDC_tra_top = constraints/tra_top_shift.sdc
MACRO_LEFS_tra_top = $(KIT)/lef/fakeram_256x128.lef $(ABSTRACT)/tra_part.lef
MACRO_LIBS_SS_tra_top = $(KIT)/lib/NLDM/fakeram_256x128.lib $(ABSTRACT)/tra_part_SS.lib
MACRO_LIBS_TT_tra_top = $(KIT)/lib/NLDM/fakeram_256x128.lib $(ABSTRACT)/tra_part_TT.lib
MACRO_LIBS_FF_tra_top = $(KIT)/lib/NLDM/fakeram_256x128.lib $(ABSTRACT)/tra_part_FF.lib
SYNTH_LIBS_tra_top = $(KIT)/lib/NLDM/fakeram_256x128.lib
BLACKBOXES_tra_top = tra_part

# Equivalence: clocks at the ports, and whether the level derives more clocks
EQUIV_CLOCKS := core_clk
EQUIV_DERIVED_tra_part :=
EQUIV_DERIVED_tra_top := ctrl_clk

# GDS merge inputs: the kit's cell layouts and layer map, and each level's hardened blocks
CELL_GDS = $(wildcard $(KIT)/gds/asap7sc7p5t_28_*_220121a.gds)
KLAYOUT_TECH := $(KIT)/KLayout/asap7.lyt
BLOCK_GDS_tra_part :=
BLOCK_GDS_tra_top := $(BUILD)/tra_part/final.gds

# Layout scripts
FLOW_LIB := flow/lib/setup.tcl flow/lib/pins.tcl flow/lib/pdn.tcl flow/lib/scan.tcl flow/lib/report.tcl
PNR_ENV = FLOW_DIR=flow LEF_LIST=$(LEF_LIST) LIB_LIST_SS=$(LIB_LIST_SS) LIB_LIST_TT=$(LIB_LIST_TT) \
	LIB_LIST_FF=$(LIB_LIST_FF) DONT_USE=$(DONT_USE) CLOCK_CELLS=$(CLOCK_CELLS) RC_TCL=$(RC_TCL) TRACKS_TCL=$(TRACKS_TCL) \
	PLACE_SITE=$(PLACE_SITE) TAP_CELL=$(TAP_CELL) RCX_RULES=$(KIT)/rcx_patterns.rules

include tools/tools.mk

.PHONY: all synth floorplan place cts abstract picture check check-tests placed early equiv bench mutants coverage routed-slack tra_top-grid-eco handoff \
	test-scan test-xprop test-part signoff ci ci-function ci-layout ci-tests clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(addsuffix -synth,$(DESIGNS))
floorplan: $(addsuffix -floorplan,$(DESIGNS))
place: $(addsuffix -place,$(DESIGNS))
picture: $(addsuffix -picture,$(DESIGNS)) doc/figures/tra_top_small.png
check: $(addsuffix -check,$(DESIGNS)) check-tests
placed: $(addsuffix -placed,$(DESIGNS))
routed-slack: $(addsuffix -routed-slack,$(DESIGNS))
early: $(addsuffix -early,$(DESIGNS))
equiv: $(addsuffix -equiv,$(DESIGNS))
bench: $(addsuffix -bench,$(DESIGNS))
mutants: $(addsuffix -mutants,$(DESIGNS))
coverage: $(addsuffix -coverage,$(DESIGNS))
abstract: $(ABSTRACT_VIEWS)

# Platform from the installed kit
ifneq ($(wildcard tech/make_platform.py),)
$(PLATFORM)/stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ tech/make_platform.py tech/layer_rc.csv
$(PLATFORM_FILES) &: $(PLATFORM)/stamp
	$(PYTHON) tech/make_platform.py --out $(PLATFORM)
	touch $(PLATFORM_FILES)
endif

# Routed layout whose utilization the floorplan check holds to the partition's target
CHECK_ROUTED_tra_part := $(BUILD)/tra_part/route.def

# Stages of one level
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-picture $(1)-check $(1)-placed $(1)-early $(1)-equiv \
	$(1)-bench $(1)-mutants $(1)-coverage $(1)-final $(1)-routed-slack
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-picture: doc/figures/$(1)_place.png

$(BUILD)/$(1)/synth.stamp: FORCE $(PLATFORM_FILES)
	@$(PYTHON) scripts/stamp.py $$@ --setting depth=$(PENDING_DEPTH) --setting effort=$(SYNTH_EFFORT) \
		--setting "$(SYNTH_LIBS_$(1))" tools/synth.tcl $(RTL_$(1)) $(SDC_$(1)) $(PLATFORM_FILES)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	printf '%s\n' $(RTL_$(1)) > $(BUILD)/$(1)/rtl.txt
	$(call run_synth,$(1),$(BIG_THREADS))
	awk '/ cells$$$$/ {print "synthesis: $(1) " $$$$1 " cells, " $$$$2 " um2"; exit}' $(BUILD)/$(1)/cells.rpt

$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $(MACRO_LEFS_$(1))
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/synth.v $(SDC_$(1)) $(FLOW_LIB) flow/lib/floorplan.tcl \
		flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/guides.tcl) $(PLATFORM_FILES) $(MACRO_LEFS_$(1)) \
		$(HOOK_FILES_$(1))
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$(call run_pnr,$(1),$(THREADS),flow/lib/floorplan.tcl,floorplan)

$(BUILD)/$(1)/place.stamp: FORCE $(BUILD)/$(1)/floorplan.odb
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/floorplan.odb $(SDC_$(1)) $(FLOW_LIB) flow/lib/place.tcl \
		flow/$(1)/setup.tcl $(PLATFORM_FILES)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$(call run_pnr,$(1),$(BIG_THREADS),flow/lib/place.tcl,place)

doc/figures/$(1)_place.png: $(BUILD)/$(1)/place.odb flow/lib/picture.tcl
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen LEF_LIST=$(LEF_LIST) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
		DEF=$(BUILD)/$(1)/place.def IMAGE=$(BUILD)/$(1)/place.png \
		openroad -exit -no_splash flow/lib/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
	cp $(BUILD)/$(1)/place.png $$@

$(1)-check: $(BUILD)/$(1)/place.odb $(if $(CHECK_ROUTED_$(1)),$(BUILD)/$(1)/route.odb)
	$(PYTHON) scripts/check_floorplan.py --design $(1) --def $(BUILD)/$(1)/place.def --chains \
		$(if $(CHECK_ROUTED_$(1)),--routed-def $(CHECK_ROUTED_$(1))) \
		--settings flow/$(1)/setup.tcl --lef $(LEF_LIST) $(MACRO_LEFS_$(1))

$(1)-placed: $(BUILD)/$(1)/place.odb
	$(PYTHON) scripts/check_placed.py --metrics $(BUILD)/$(1)/reports/place_metrics.json --pending signoff/pending

$(1)-routed-slack: $(BUILD)/$(1)/route.odb
	$(PYTHON) scripts/check_placed.py --metrics $(BUILD)/$(1)/reports/route_metrics.json \
		--route-log $(BUILD)/$(1)/route.log --pending signoff/pending

$(1)-early: $(BUILD)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def -j $(THREADS)

$(1)-equiv: $(BUILD)/$(1)/route.odb
	$(call run_equiv,$(1),$(BUILD)/$(1)/route.odb)

$(1)-final: $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/final.stamp: FORCE $(BUILD)/$(1)/shift_hold.odb
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/shift_hold.odb $(SDC_$(1)) $(FLOW_LIB) flow/lib/final.tcl \
		flow/$(1)/setup.tcl $(PLATFORM_FILES)
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.stamp
	$(call run_pnr,$(1),$(THREADS),flow/lib/final.tcl,final)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb scripts/gds_merge.py $(LEF_LIST) $(MACRO_LEFS_$(1)) $(BLOCK_GDS_$(1))
	$(PYTHON) scripts/gds_merge.py --def $(BUILD)/$(1)/final.def --tech $(KLAYOUT_TECH) --lef-list $(LEF_LIST) \
		--lef $(MACRO_LEFS_$(1)) --gds $(CELL_GDS) --block $(BLOCK_GDS_$(1)) --allow-empty 'fake.*' --out $$@

$(1)-bench:
	signoff run signoff/$(1).toml --only lock,design,bench --out $(BUILD)/signoff/$(1).bench -j $(THREADS)

$(1)-mutants:
	signoff run signoff/$(1).toml --only mutants --out $(BUILD)/signoff/$(1).mutants -j $(BIG_THREADS)

$(1)-coverage:
	signoff run signoff/$(1).toml --only coverage --out $(BUILD)/signoff/$(1).coverage -j $(THREADS)
endef
$(foreach design,$(DESIGNS),$(eval $(call level_rules,$(design))))

# Clock tree and routing of each level, timed at the slow and fast corners
# The top's routed database first gets hold repair across its clock crossings at the fast corner alone,
# then its clock mux's test input moved onto the divider's branch, its setup repaired again to the
# ECO margin, its early port registers and late slice gates clocked behind delay buffers, its SLVT
# cells with setup slack to spare swapped back to LVT, and its strongest clock buffers moved apart.
SHIFT_FROM_tra_part := route
SHIFT_FROM_tra_top := clock_spread
# Slew margin (%) of the top's scan nets in the shift-hold repair: sign-off read 373.6 ps against
# 320 ps on the scan net into u_part0/scan_in[5] of run T44, where the flow read 313 ps
SHIFT_SLEW_MARGIN_tra_top := 25
CTS_SCRIPT_tra_part := flow/lib/cts.tcl flow/lib/tree.tcl flow/lib/scan_tree.tcl
CTS_SCRIPT_tra_top := flow/lib/cts_top.tcl flow/lib/tree.tcl flow/lib/htree.tcl
CTS_VIEWS_tra_top = $(ABSTRACT_VIEWS)

define tree_rules
.PHONY: $(1)-cts $(1)-route
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/route.odb

$(BUILD)/$(1)/cts.stamp: FORCE $(BUILD)/$(1)/place.odb
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/place.odb $(SDC_$(1)) $(FLOW_LIB) $(firstword $(CTS_SCRIPT_$(1))) \
		flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wordlist 2,9,$(CTS_SCRIPT_$(1))) tools/hooks/cts.tcl $(PLATFORM_FILES) $(CLOCK_CELLS) $(CTS_VIEWS_$(1))
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$(call run_pnr,$(1),$(BIG_THREADS),$(firstword $(CTS_SCRIPT_$(1))),cts,SS FF)

$(BUILD)/$(1)/route.stamp: FORCE $(BUILD)/$(1)/cts.odb
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/cts.odb $(SDC_$(1)) $(FLOW_LIB) flow/lib/route.tcl flow/$(1)/clock.tcl \
		flow/$(1)/setup.tcl tools/hooks/route.tcl $(PLATFORM_FILES) $(CTS_VIEWS_$(1))
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	$(call run_pnr,$(1),$(BIG_THREADS),flow/lib/route.tcl,route,SS FF)

$(BUILD)/$(1)/shift_hold.stamp: FORCE $(BUILD)/$(1)/$(SHIFT_FROM_$(1)).odb
	@$(PYTHON) scripts/stamp.py $$@ --setting slew_margin=$(SHIFT_SLEW_MARGIN_$(1)) $(BUILD)/$(1)/$(SHIFT_FROM_$(1)).odb \
		$(SHIFT_SDC_$(1)) $(FLOW_LIB) flow/lib/shift_hold.tcl \
		flow/$(1)/clock.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/eco.tcl) tools/hooks/shift_hold.tcl $(PLATFORM_FILES) \
		$(CTS_VIEWS_$(1))
$(BUILD)/$(1)/shift_hold.odb: $(BUILD)/$(1)/shift_hold.stamp
	SHIFT_SDC=$(SHIFT_SDC_$(1)) SHIFT_FROM=$(SHIFT_FROM_$(1)) SHIFT_SLEW_MARGIN=$(SHIFT_SLEW_MARGIN_$(1)) \
		$(call run_pnr,$(1),$(BIG_THREADS),flow/lib/shift_hold.tcl,shift_hold,SS FF)
endef
$(foreach design,$(DESIGNS),$(eval $(call tree_rules,$(design))))
cts: $(addsuffix -cts,$(DESIGNS))
route: $(addsuffix -route,$(DESIGNS))

# Hold across the top's clock crossings, with the fast corner alone loaded
$(BUILD)/tra_top/fast_hold.stamp: FORCE $(BUILD)/tra_top/route.odb
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/tra_top/route.odb $(SDC_tra_top) $(FLOW_LIB) flow/lib/fast_hold.tcl \
		flow/tra_top/clock.tcl flow/tra_top/setup.tcl flow/tra_top/eco.tcl tools/hooks/fast_hold.tcl $(PLATFORM_FILES) \
		$(CTS_VIEWS_tra_top)
$(BUILD)/tra_top/fast_hold.odb: $(BUILD)/tra_top/fast_hold.stamp
	$(call run_pnr,tra_top,$(BIG_THREADS),flow/lib/fast_hold.tcl,fast_hold,FF)

# The clock mux's test input moved onto the divider's branch, on the routed database
$(BUILD)/tra_top/test_clock.stamp: FORCE $(BUILD)/tra_top/fast_hold.odb
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/tra_top/fast_hold.odb $(SDC_tra_top) $(FLOW_LIB) flow/lib/test_clock.tcl \
		flow/lib/tree.tcl flow/tra_top/clock.tcl flow/tra_top/setup.tcl flow/tra_top/eco.tcl tools/hooks/test_clock.tcl \
		$(PLATFORM_FILES) $(CTS_VIEWS_tra_top)
$(BUILD)/tra_top/test_clock.odb: $(BUILD)/tra_top/test_clock.stamp
	$(call run_pnr,tra_top,$(BIG_THREADS),flow/lib/test_clock.tcl,test_clock,SS FF)

# Setup repaired again on the routed top, to the ECO margin
$(BUILD)/tra_top/setup_eco.stamp: FORCE $(BUILD)/tra_top/test_clock.odb
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/tra_top/test_clock.odb $(SDC_tra_top) $(FLOW_LIB) flow/lib/setup_eco.tcl \
		flow/tra_top/clock.tcl flow/tra_top/setup.tcl flow/tra_top/eco.tcl tools/hooks/setup_eco.tcl \
		$(PLATFORM_FILES) $(CTS_VIEWS_tra_top)
$(BUILD)/tra_top/setup_eco.odb: $(BUILD)/tra_top/setup_eco.stamp
	$(call run_pnr,tra_top,$(BIG_THREADS),flow/lib/setup_eco.tcl,setup_eco,SS FF)

# Early port registers clocked behind delay buffers on the routed top
$(BUILD)/tra_top/port_clock.stamp: FORCE $(BUILD)/tra_top/setup_eco.odb
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/tra_top/setup_eco.odb $(SDC_tra_top) $(FLOW_LIB) flow/lib/port_clock.tcl \
		flow/lib/tree.tcl flow/lib/htree.tcl flow/tra_top/clock.tcl flow/tra_top/setup.tcl flow/tra_top/eco.tcl \
		tools/hooks/port_clock.tcl $(PLATFORM_FILES) $(CTS_VIEWS_tra_top)
$(BUILD)/tra_top/port_clock.odb: $(BUILD)/tra_top/port_clock.stamp
	$(call run_pnr,tra_top,$(BIG_THREADS),flow/lib/port_clock.tcl,port_clock,SS FF)

# SLVT cells with setup slack to spare swapped back to LVT on the routed top
$(BUILD)/tra_top/vt_swap.stamp: FORCE $(BUILD)/tra_top/port_clock.odb
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/tra_top/port_clock.odb $(SDC_tra_top) $(FLOW_LIB) flow/lib/vt_swap.tcl \
		flow/tra_top/setup.tcl flow/tra_top/eco.tcl $(PLATFORM_FILES) $(CTS_VIEWS_tra_top)
$(BUILD)/tra_top/vt_swap.odb: $(BUILD)/tra_top/vt_swap.stamp
	$(call run_pnr,tra_top,$(BIG_THREADS),flow/lib/vt_swap.tcl,vt_swap,SS FF)

# Strong clock buffers moved apart and off the rows' ends on the routed top
$(BUILD)/tra_top/clock_spread.stamp: FORCE $(BUILD)/tra_top/vt_swap.odb
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/tra_top/vt_swap.odb $(SDC_tra_top) $(FLOW_LIB) flow/lib/clock_spread.tcl \
		flow/tra_top/clock.tcl flow/tra_top/setup.tcl flow/tra_top/eco.tcl tools/hooks/clock_spread.tcl \
		$(PLATFORM_FILES) $(CTS_VIEWS_tra_top)
$(BUILD)/tra_top/clock_spread.odb: $(BUILD)/tra_top/clock_spread.stamp
	$(call run_pnr,tra_top,$(BIG_THREADS),flow/lib/clock_spread.tcl,clock_spread,SS FF)

# Top floorplan needs the partition's final views
$(BUILD)/tra_top/floorplan.stamp: $(ABSTRACT_VIEWS)

# Length of the pieces of the partition's supply pins in its abstract: its M5 strap pitch, so that the
# top's IR drop analysis draws the partition's current where its own straps take it down
PIN_PIECE_tra_part := 2.7

# Partition abstract from the final database: one session for each corner, from constraints without driving cells
$(BUILD)/tra_part/abstract.stamp: FORCE $(BUILD)/tra_part/final.odb
	@$(PYTHON) scripts/stamp.py $@ --setting piece=$(PIN_PIECE_tra_part) $(BUILD)/tra_part/final.odb $(SDC_tra_part) $(FLOW_LIB) flow/lib/abstract.tcl \
		flow/tra_part/setup.tcl $(KIT)/rcx_patterns.rules scripts/split_power_pins.py
$(ABSTRACT_VIEWS) &: $(BUILD)/tra_part/abstract.stamp
	mkdir -p $(ABSTRACT)
	grep -v set_driving_cell $(SDC_tra_part) > $(ABSTRACT)/views.sdc
	$(foreach corner,SS TT FF,$(call run_view,tra_part,$(corner)))
	$(PYTHON) scripts/split_power_pins.py --lef $(ABSTRACT)/tra_part.lef --length $(PIN_PIECE_tra_part)

# Top's views for the chip, from the grid ECO layout: LEF, and Liberty and SPEF at each corner, each
# corner in a session of its own, from constraints without driving cells
TOP_VIEWS := $(BUILD)/tra_top/abstract
TOP_VIEW_FILES := $(TOP_VIEWS)/tra_top.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/tra_top_$(corner).lib)
$(BUILD)/tra_top/abstract.stamp: FORCE $(BUILD)/tra_top/grid_eco.odb
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/tra_top/grid_eco.odb $(SDC_tra_top) $(FLOW_LIB) flow/lib/abstract.tcl \
		flow/tra_top/setup.tcl $(KIT)/rcx_patterns.rules $(ABSTRACT_VIEWS)
$(TOP_VIEW_FILES) &: $(BUILD)/tra_top/abstract.stamp
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(SDC_tra_top) > $(TOP_VIEWS)/views.sdc
	$(foreach corner,SS TT FF,VIEW_FROM=grid_eco $(call run_view,tra_top,$(corner)))

# Hand-off of the top: GDS, DEF, netlist, constraints by mode, LEF, and Liberty and SPEF by corner
# The top's netlist leaves the partition as a black box, so the partition's netlist and its SPEF by
# corner go with it, from the final layout that its view sessions extract.
HANDOFF := $(BUILD)/handoff
handoff: $(BUILD)/tra_top/grid_eco.gds $(TOP_VIEW_FILES) $(ABSTRACT_VIEWS)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/tra_top/grid_eco.gds $(HANDOFF)/tra_top.gds
	cp $(BUILD)/tra_top/grid_eco.def $(HANDOFF)/tra_top.def
	cp $(BUILD)/tra_top/final.v $(HANDOFF)/tra_top.v
	cp $(BUILD)/tra_part/final.v $(HANDOFF)/tra_part.v
	cp constraints/tra_top_func.sdc constraints/tra_top_shift.sdc $(TOP_VIEW_FILES) $(HANDOFF)/
	$(foreach corner,SS TT FF,cp $(TOP_VIEWS)/$(corner).spef $(HANDOFF)/tra_top_$(corner).spef &&) true
	$(foreach corner,SS TT FF,cp $(ABSTRACT)/$(corner).spef $(HANDOFF)/tra_part_$(corner).spef &&) true
	@echo "handoff: views of tra_top and the netlist and parasitics of tra_part in $(HANDOFF)"

# Pictures of each level's signed layout, and a small copy of the top's for the README
SIGNED_DEF_tra_part = $(BUILD)/tra_part/final.def
SIGNED_DEF_tra_top = $(BUILD)/tra_top/grid_eco.def
doc/figures/%_final.png: flow/lib/picture.tcl
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen LEF_LIST=$(LEF_LIST) MACRO_LEFS="$(MACRO_LEFS_$*)" \
		DEF=$(SIGNED_DEF_$*) IMAGE=$(BUILD)/$*/signed.png \
		openroad -exit -no_splash flow/lib/picture.tcl > $(BUILD)/$*/picture_signed.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/picture_signed.log; exit 1; }
	cp $(BUILD)/$*/signed.png $@

doc/figures/tra_top_small.png: doc/figures/tra_top_final.png
	convert $< -resize 800x -set comment "Generated by make picture from $<" $@

# Checks of the floorplan check itself
check-tests:
	$(PYTHON) scripts/check_floorplan_cases.py

# The top's M9 laid again on the finished layout, denser, with its vias to M8
$(BUILD)/tra_top/grid_eco.stamp: FORCE $(BUILD)/tra_top/final.odb
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/tra_top/final.odb $(FLOW_LIB) flow/lib/grid_eco.tcl flow/tra_top/grid.tcl \
		flow/tra_top/setup.tcl $(PLATFORM_FILES)
$(BUILD)/tra_top/grid_eco.odb: $(BUILD)/tra_top/grid_eco.stamp
	$(call run_pnr,tra_top,$(THREADS),flow/lib/grid_eco.tcl,grid_eco)
$(BUILD)/tra_top/grid_eco.gds: $(BUILD)/tra_top/grid_eco.odb scripts/gds_merge.py $(LEF_LIST) $(MACRO_LEFS_tra_top) $(BLOCK_GDS_tra_top)
	$(PYTHON) scripts/gds_merge.py --def $(BUILD)/tra_top/grid_eco.def --tech $(KLAYOUT_TECH) --lef-list $(LEF_LIST) \
		--lef $(MACRO_LEFS_tra_top) --gds $(CELL_GDS) --block $(BLOCK_GDS_tra_top) --allow-empty 'fake.*' --out $@
tra_top-grid-eco: $(BUILD)/tra_top/grid_eco.gds

# Sign-off: both levels built to GDS, the sign-off command on each in turn, then the project's own checks
# Every part runs even when an earlier one fails, and the target fails if any did.
signoff: $(BUILD)/tra_part/final.gds $(ABSTRACT_VIEWS) $(BUILD)/tra_top/grid_eco.gds
	status=0; \
	for design in $(DESIGNS); do signoff run signoff/$$design.toml --record || status=1; done; \
	$(MAKE) -k routed rc-fit margins flat-timing sdc-check test-scan test-xprop test-part || status=1; \
	exit $$status

# Partition bench runs beyond the sign-off bench's twelve
test-part:
	$(MAKE) -C tests/sim/part

# Scan shift and four-state reset checks
test-scan: place
	$(MAKE) -C tests/scan LEVEL=tra_part
	$(MAKE) -C tests/scan LEVEL=tra_top

test-xprop:
	$(MAKE) -C tests/xprop

# Continuous integration
# The benches, coverage and mutants run beside the layout, which routes both levels, and the top's
# early sign-off beside the partition's, the tests and the equivalence of the routed netlists.
ci:
	$(MAKE) -j 2 ci-function ci-layout
	@echo "ci: benches, mutants, layout, checks, tests and equivalence passed"

ci-function:
	$(MAKE) -j 1 bench
	$(MAKE) -j 1 coverage
	$(MAKE) -j 1 mutants

ci-layout:
	$(MAKE) -j 1 place route check placed routed-slack
	$(MAKE) -j 2 tra_top-early ci-tests

ci-tests:
	$(MAKE) -j 1 tra_part-early test-scan test-xprop test-part equiv

clean:
	rm -rf $(BUILD)/tra_part $(BUILD)/tra_top

FORCE:
include scripts/checks.mk
