# Routed-level checks

comma := ,
empty :=
space := $(empty) $(empty)

SIGNOFF_OUT_tra_part ?= $(BUILD)/signoff/tra_part
SIGNOFF_OUT_tra_top ?= $(BUILD)/signoff/tra_top
ROUTED_STAGES ?= route final
# The top's threshold swap stage sets its SLVT share after routing, so only its final layout is judged
ROUTED_STAGES_tra_top ?= final
# Layout that sign-off reads, where a stage follows the final one
SIGNED_LAYOUT_tra_top := grid_eco
CHECKS_WORK ?= $(BUILD)/checks
CHECK_CASES_WORK ?= $(CHECKS_WORK)/cases

# Setup margin of each stage from placement to route, and the settings files that the stage sources,
# in order
stage_settings = $(subst $(space),$(comma),$(strip $(wildcard $(addprefix flow/$(1)/,$(2)))))
margin_stages = place:setup_margin=$(call stage_settings,$(1),setup.tcl) \
	cts:setup_margin=$(call stage_settings,$(1),setup.tcl clock.tcl) \
	global_route:global_route_setup_margin=$(call stage_settings,$(1),setup.tcl clock.tcl) \
	route:route_setup_margin=$(call stage_settings,$(1),setup.tcl clock.tcl)

.PHONY: rc-fit margins routed check-cases rc-fit-cases margins-cases routed-cases flat-timing flat-timing-cases \
	$(foreach design,$(DESIGNS),$(design)-rc-fit $(design)-margins $(design)-routed)

rc-fit: $(addsuffix -rc-fit,$(DESIGNS))
margins: $(addsuffix -margins,$(DESIGNS))
routed: $(addsuffix -routed,$(DESIGNS))

# Checks of one level
# They name no prerequisites, so that a missing report or layout is reported by the check itself as a
# failure rather than by make. The RC fit reads the layout that sign-off extracted, from its own folder,
# and fits the layer table over the nets of every level, so each level's fit reads the others' last net tables.
define check_rules
$(1)-rc-fit:
	$(PYTHON) scripts/rc_fit.py --design $(1) --layout $(SIGNOFF_OUT_$(1))/layout/final.def \
		--lef $(LEF_LIST) $(MACRO_LEFS_$(1)) --spef $(SIGNOFF_OUT_$(1))/parasitics/SS.spef --sdc $(SDC_$(1)) \
		--settings flow/$(1)/setup.tcl --libs $(LIB_LIST_SS) --macro-libs $(MACRO_LIBS_SS_$(1)) --rc-tcl $(RC_TCL) \
		--pnr "$(PNR_SESSION)" --work $(CHECKS_WORK)/$(1)/rc_fit --pending signoff/pending --recheck \
		--rules $(KIT)/rcx_patterns.rules \
		--pool $(foreach other,$(filter-out $(1),$(DESIGNS)),$(CHECKS_WORK)/$(other)/rc_fit)

$(1)-margins:
	$(PYTHON) scripts/check_margins.py --design $(1) --reports $(BUILD)/$(1)/reports \
		--stage $(call margin_stages,$(1)) --signoff $(SIGNOFF_OUT_$(1))/report.json \
		--layout $(BUILD)/$(1)/$(or $(SIGNED_LAYOUT_$(1)),final).def --pending signoff/pending

$(1)-routed:
	$(foreach stage,$(or $(ROUTED_STAGES_$(1)),$(ROUTED_STAGES)),$(PYTHON) scripts/check_routed.py --design $(1) \
		--def $(BUILD)/$(1)/$(stage).def --lef $(LEF_LIST) $(MACRO_LEFS_$(1)) --pending signoff/pending &&) true
endef
$(foreach design,$(DESIGNS),$(eval $(call check_rules,$(design))))

# Bad and good inputs of the three checks, by the prefix of their case folders
CHECK_CASES = $(PYTHON) scripts/check_routed_cases.py --pnr "$(PNR_SESSION)" --work $(CHECK_CASES_WORK) \
	--lef-list $(LEF_LIST) --libs $(LIB_LIST_SS) --rc-tcl $(RC_TCL) --tracks-tcl $(TRACKS_TCL)

check-cases:
	$(CHECK_CASES)

rc-fit-cases:
	$(CHECK_CASES) --only rc_fit_

margins-cases:
	$(CHECK_CASES) --only margins_

routed-cases:
	$(CHECK_CASES) --only routed_

# Flat timing of the top with the four partitions, from both levels' sign-off runs
FLAT_WORK ?= $(CHECKS_WORK)/flat_timing
FLAT_INPUTS = --netlist $(SIGNOFF_OUT_tra_part)/layout/final.v $(SIGNOFF_OUT_tra_top)/layout/final.v \
	--spef '$(SIGNOFF_OUT_tra_top)/parasitics/{corner}.spef' \
	--block-spef '$(SIGNOFF_OUT_tra_part)/parasitics/{corner}.spef' --blocks u_part0 u_part1 u_part2 u_part3 \
	--sdc $(SDC_tra_top) --libs '$(PLATFORM)/lib_{corner}.txt' \
	--macro-libs $(KIT)/lib/NLDM/fakeram_256x128.lib $(PART_MACRO_LIBS) --pending signoff/pending \
	--level-netlist $(SIGNOFF_OUT_tra_top)/layout/final.v --level-views '$(ABSTRACT)/tra_part_{corner}.lib' \
	--pnr "$(PNR_SESSION)"

# The partition's clock report comes first, because it stays useful when flat timing fails
flat-timing:
	$(PYTHON) scripts/flat_timing.py --top tra_part --netlist $(SIGNOFF_OUT_tra_part)/layout/final.v \
		--spef '$(SIGNOFF_OUT_tra_part)/parasitics/{corner}.spef' --sdc $(SDC_tra_part) \
		--libs '$(PLATFORM)/lib_{corner}.txt' --macro-libs $(PART_MACRO_LIBS) --clocks-only \
		--pnr "$(PNR_SESSION)" --work $(FLAT_WORK)/tra_part
	$(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --work $(FLAT_WORK)/tra_top

flat-timing-cases:
	$(PYTHON) scripts/flat_timing_cases.py --work $(FLAT_WORK)/cases -- $(FLAT_INPUTS)

# Constraint check of the routed top, standing in for sign-off's constraint audit, which takes the
# top's port bits one at a time and cannot end within a session (signoff/pending). It reads the
# netlist and SPEF that sign-off wrote, and the partitions by their slow timing view.
SDC_CHECK_INPUTS = --top tra_top --netlist $(SIGNOFF_OUT_tra_top)/layout/final.v \
	--spef '$(SIGNOFF_OUT_tra_top)/parasitics/{corner}.spef' --libs '$(PLATFORM)/lib_{corner}.txt' \
	--macro-libs $(KIT)/lib/NLDM/fakeram_256x128.lib '$(ABSTRACT)/tra_part_{corner}.lib' --corner SS \
	--pnr "$(PNR_SESSION)"

.PHONY: sdc-check sdc-check-cases
sdc-check:
	$(PYTHON) scripts/sdc_check.py $(SDC_CHECK_INPUTS) --mode func $(SDC_tra_top) \
		--mode shift $(SHIFT_SDC_tra_top) --work $(CHECKS_WORK)/sdc_check

sdc-check-cases:
	$(PYTHON) scripts/sdc_check_cases.py --work $(CHECKS_WORK)/sdc_check_cases -- $(SDC_CHECK_INPUTS) \
		--mode func $(SDC_tra_top)
