# HAND-OFF VIEWS
# make views writes the views of the base design and of each revision into
# build/views/DESIGN/ and reads every view back with the tool that consumes
# it. A revision whose routed database is missing stops the target, so
# narrow the list (VIEW_DESIGNS=base) until it is built.
VIEW_DESIGNS ?= base rev1 rev2
VIEW_RESULTS_base ?= $(FLOW_RESULTS)
VIEW_RESULTS_rev1 ?= $(BUILD)/rev1
VIEW_RESULTS_rev2 ?= $(BUILD)/rev2
VIEWS ?= $(BUILD)/views
VIEW_MODES = func capture shift
VIEW_CORNERS = slow typ fast

# TIMING MODELS
# Corners of each mode, in the order in which clock-to-output must fall
MODEL_CORNERS_func = slow typ fast
MODEL_CORNERS_capture = slow fast
MODEL_CORNERS_shift = slow fast
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(MODEL_CORNERS_$(mode))))
MODEL_LIBRARIES_slow = $(SLOW_LIB_FILES)
MODEL_LIBRARIES_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
MODEL_LIBRARIES_fast = $(FAST_LIB_FILES)

.PHONY: views views-bad-test

# READ-BACK COMMANDS
# Each takes the folder of one design's views
check_lef_liberty = VIEW_DIR=$(1) VIEW_MODELS="$(VIEW_MODELS)" $(OPENROAD) scripts/views/check_views.tcl

check_netlist = yosys -p "read_liberty -lib $(SLOW_LIB_FILES); read_verilog $(1)/$(DESIGN_NAME).v; \
	hierarchy -check -top $(DESIGN_NAME); select -assert-count 0 $(DESIGN_NAME)/w:VDD $(DESIGN_NAME)/w:VSS; stat"

# The Liberty views list no supply pins, so the netlist with supplies is
# read against the kit's LEF macros, which check_views.tcl writes out
check_power_netlist = yosys -p "read_verilog -lib $(1)/reports/kit_cells.v; read_verilog $(1)/$(DESIGN_NAME)_power.v; \
	hierarchy -check -top $(DESIGN_NAME); select -assert-count 2 $(DESIGN_NAME)/i:VDD $(DESIGN_NAME)/i:VSS; stat"

route_trial = VIEW_DIR=$(1) $(OPENROAD) scripts/views/route_trial.tcl

check_sdc = VIEW_DIR=$(1) MODE=$(2) $(OPENROAD) scripts/views/check_sdc.tcl

check_gds = klayout -b -r scripts/views/check_gds.py -rd gds=$(1)/$(DESIGN_NAME).gds -rd lef=$(1)/$(DESIGN_NAME).lef \
	-rd top=$(DESIGN_NAME) -rd macros="$(SRAM_MACROS)"

# VIEWS OF ONE DESIGN
define design_views
$(1)_VIEWS = $(VIEWS)/$(1)
$(1)_RESULTS = $(VIEW_RESULTS_$(1))

$$($(1)_VIEWS)/$(DESIGN_NAME).gds: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.gds
	@mkdir -p $$(@D)/reports
	cp $$($(1)_RESULTS)/6_final.gds $$@

$$($(1)_VIEWS)/$(DESIGN_NAME)_%.spef: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.%.spef
	@mkdir -p $$(@D)/reports
	cp $$($(1)_RESULTS)/6_final.$$*.spef $$@

# The typical SPEF is the slow one with its C_UNIT line set back to 1 PF,
# because the final stage writes only the slow and fast scalings of one
# extraction. The rule fails unless that line occurs exactly once.
$$($(1)_VIEWS)/$(DESIGN_NAME)_typ.spef: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.slow.spef
	@mkdir -p $$(@D)/reports
	awk '$$$$0 == "*C_UNIT 1.12 PF" {found++; $$$$0 = "*C_UNIT 1 PF"} {print} \
		END {if (found != 1) {print FILENAME ": " found + 0 " lines *C_UNIT 1.12 PF, expected 1" > "/dev/stderr"; exit 1}}' \
		$$($(1)_RESULTS)/6_final.slow.spef > $$@

$$($(1)_VIEWS)/$(DESIGN_NAME).lef $$($(1)_VIEWS)/$(DESIGN_NAME).v $$($(1)_VIEWS)/$(DESIGN_NAME)_power.v &: \
		$$($(1)_RESULTS)/6_final.odb scripts/views/abstract.tcl
	@mkdir -p $$(@D)/reports
	VIEW_RESULTS=$$($(1)_RESULTS) VIEW_DIR=$$(@D) $(OPENROAD) scripts/views/abstract.tcl 2>&1 | tee $$(@D)/reports/abstract.log

$$($(1)_VIEWS)/$(DESIGN_NAME)_%.sdc: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.slow.spef \
		$$($(1)_RESULTS)/6_final.fast.spef constraints/%.sdc constraints/common.sdc scripts/views/mode_sdc.tcl
	@mkdir -p $$(@D)/reports
	VIEW_RESULTS=$$($(1)_RESULTS) MODE=$$* OUTPUT=$$@ $(OPENROAD) scripts/views/mode_sdc.tcl 2>&1 | tee $$(@D)/reports/sdc_$$*.log

# FIGURES FOR THE INTEGRATION NOTES
$$($(1)_VIEWS)/reports/figures.txt: $$($(1)_RESULTS)/6_final.odb scripts/views/figures.tcl
	@mkdir -p $$(@D)
	OUTPUT=$$@ $(OPENROAD) -db $$< scripts/views/figures.tcl

$$($(1)_VIEWS)/reports/chains.txt: $$($(1)_RESULTS)/6_final.odb scripts/scan_shift.tcl flow/scan.tcl
	@mkdir -p $$(@D)
	CHAINS=$$@ $(OPENROAD) -db $$< scripts/scan_shift.tcl

# READ-BACK
$$($(1)_VIEWS)/reports/views.log: $$($(1)_VIEWS)/$(DESIGN_NAME).lef \
		$(foreach model,$(VIEW_MODELS),$$($(1)_VIEWS)/$(DESIGN_NAME)_$(model).lib) scripts/views/check_views.tcl
	$(call check_lef_liberty,$$($(1)_VIEWS)) 2>&1 | tee $$@

$$($(1)_VIEWS)/reports/route_trial.log: $$($(1)_VIEWS)/reports/views.log scripts/views/route_trial.tcl
	$(call route_trial,$$($(1)_VIEWS)) 2>&1 | tee $$@

$$($(1)_VIEWS)/reports/netlist.log: $$($(1)_VIEWS)/reports/views.log $$($(1)_VIEWS)/$(DESIGN_NAME).v \
		$$($(1)_VIEWS)/$(DESIGN_NAME)_power.v
	{ $(call check_netlist,$$($(1)_VIEWS)) && $(call check_power_netlist,$$($(1)_VIEWS)); } 2>&1 | tee $$@

$$($(1)_VIEWS)/reports/sdc_check_%.log: $$($(1)_VIEWS)/$(DESIGN_NAME)_%.sdc $$($(1)_VIEWS)/$(DESIGN_NAME).v \
		scripts/views/check_sdc.tcl
	$(call check_sdc,$$($(1)_VIEWS),$$*) 2>&1 | tee $$@

$$($(1)_VIEWS)/reports/gds.log: $$($(1)_VIEWS)/$(DESIGN_NAME).gds $$($(1)_VIEWS)/$(DESIGN_NAME).lef scripts/views/check_gds.py
	$(call check_gds,$$($(1)_VIEWS)) 2>&1 | tee $$@

$(1)-views: $$($(1)_VIEWS)/reports/views.log $$($(1)_VIEWS)/reports/route_trial.log $$($(1)_VIEWS)/reports/netlist.log $$($(1)_VIEWS)/reports/gds.log \
	$(foreach mode,$(VIEW_MODES),$$($(1)_VIEWS)/$(DESIGN_NAME)_$(mode).sdc $$($(1)_VIEWS)/reports/sdc_check_$(mode).log) \
	$(foreach corner,$(VIEW_CORNERS),$$($(1)_VIEWS)/$(DESIGN_NAME)_$(corner).spef) \
	$$($(1)_VIEWS)/reports/figures.txt $$($(1)_VIEWS)/reports/chains.txt
.PHONY: $(1)-views
endef

# MODELS OF ONE MODE
# One pattern rule a mode, with the corner as its stem
define mode_models
$$($(1)_VIEWS)/$(DESIGN_NAME)_$(2)_%.lib: $$($(1)_RESULTS)/6_final.odb $$($(1)_VIEWS)/$(DESIGN_NAME)_$(2).sdc \
		$$($(1)_VIEWS)/$(DESIGN_NAME)_%.spef scripts/views/timing_model.tcl
	VIEW_RESULTS=$$($(1)_RESULTS) VIEW_DIR=$$(@D) MODE=$(2) CORNER=$$* LIBRARIES="$$(MODEL_LIBRARIES_$$*)" \
		$(OPENROAD) scripts/views/timing_model.tcl 2>&1 | tee $$(@D)/reports/model_$(2)_$$*.log
endef

$(foreach design,$(VIEW_DESIGNS),$(eval $(call design_views,$(design))))
$(foreach design,$(VIEW_DESIGNS),$(foreach mode,$(VIEW_MODES),$(eval $(call mode_models,$(design),$(mode)))))

views: $(addsuffix -views,$(VIEW_DESIGNS))

# BROKEN VIEWS
# A copy of the base views with one view cut to half its length at a time,
# then a LEF without obstructions, a LEF that obstructs the keep-out, a fast
# func model that is the slow one, a slow shift model that is the func one
# and a func SDC whose reference register is not in the netlist.
# Every read-back must fail on its own broken view.
VIEWS_BAD = $(VIEWS)/bad

define truncate
	head -c $$(( $$(stat -c %s $(1)) / 2 )) $(1) > $(2)
endef

views-bad-test: base-views
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/reports
	cp $(base_VIEWS)/$(DESIGN_NAME)* $(VIEWS_BAD)/
	cp $(base_VIEWS)/reports/kit_cells.v $(VIEWS_BAD)/reports/
	$(call truncate,$(base_VIEWS)/$(DESIGN_NAME).lef,$(VIEWS_BAD)/$(DESIGN_NAME).lef)
	! $(call check_lef_liberty,$(VIEWS_BAD)) > $(VIEWS_BAD)/reports/lef.log 2>&1
	cp $(base_VIEWS)/$(DESIGN_NAME).lef $(VIEWS_BAD)/
	$(call truncate,$(base_VIEWS)/$(DESIGN_NAME)_func_fast.lib,$(VIEWS_BAD)/$(DESIGN_NAME)_func_fast.lib)
	! $(call check_lef_liberty,$(VIEWS_BAD)) > $(VIEWS_BAD)/reports/liberty.log 2>&1
	$(call truncate,$(base_VIEWS)/$(DESIGN_NAME).v,$(VIEWS_BAD)/$(DESIGN_NAME).v)
	! $(call check_netlist,$(VIEWS_BAD)) > $(VIEWS_BAD)/reports/netlist.log 2>&1
	$(call truncate,$(base_VIEWS)/$(DESIGN_NAME)_power.v,$(VIEWS_BAD)/$(DESIGN_NAME)_power.v)
	! $(call check_power_netlist,$(VIEWS_BAD)) > $(VIEWS_BAD)/reports/power_netlist.log 2>&1
	$(call truncate,$(base_VIEWS)/$(DESIGN_NAME).gds,$(VIEWS_BAD)/$(DESIGN_NAME).gds)
	! $(call check_gds,$(VIEWS_BAD)) > $(VIEWS_BAD)/reports/gds.log 2>&1
	cp $(base_VIEWS)/$(DESIGN_NAME)_func_fast.lib $(VIEWS_BAD)/
	sed '/^  OBS$$/,/^  END$$/d' $(base_VIEWS)/$(DESIGN_NAME).lef > $(VIEWS_BAD)/$(DESIGN_NAME).lef
	! $(call check_lef_liberty,$(VIEWS_BAD)) > $(VIEWS_BAD)/reports/obstructions.log 2>&1
	grep -q '^FAIL  lef-obs ' $(VIEWS_BAD)/reports/obstructions.log
	awk '/^  SIZE / {width = $$2; height = $$4} {print} /^  OBS$$/ {obstructions = 1} \
		obstructions && /^    LAYER Metal[1-5] ;$$/ {printf "      RECT %.3f %.3f %.3f %.3f ;\n", width * 0.75, height * 2 / 3, width, height}' \
		$(base_VIEWS)/$(DESIGN_NAME).lef > $(VIEWS_BAD)/$(DESIGN_NAME).lef
	! $(call route_trial,$(VIEWS_BAD)) > $(VIEWS_BAD)/reports/keepout.log 2>&1
	grep -q 'GRT-0116' $(VIEWS_BAD)/reports/keepout.log
	cp $(base_VIEWS)/$(DESIGN_NAME).lef $(VIEWS_BAD)/
	sed 's/^library (\S*_func_slow)/library ($(DESIGN_NAME)_func_fast)/' $(base_VIEWS)/$(DESIGN_NAME)_func_slow.lib \
		> $(VIEWS_BAD)/$(DESIGN_NAME)_func_fast.lib
	! $(call check_lef_liberty,$(VIEWS_BAD)) > $(VIEWS_BAD)/reports/corners.log 2>&1
	grep -q '^FAIL  lib-corners ' $(VIEWS_BAD)/reports/corners.log
	cp $(base_VIEWS)/$(DESIGN_NAME)_func_fast.lib $(VIEWS_BAD)/
	sed 's/^library (\S*_func_slow)/library ($(DESIGN_NAME)_shift_slow)/' $(base_VIEWS)/$(DESIGN_NAME)_func_slow.lib \
		> $(VIEWS_BAD)/$(DESIGN_NAME)_shift_slow.lib
	! $(call check_lef_liberty,$(VIEWS_BAD)) > $(VIEWS_BAD)/reports/modes.log 2>&1
	grep -q '^FAIL  lib-modes-slow ' $(VIEWS_BAD)/reports/modes.log
	cp $(base_VIEWS)/$(DESIGN_NAME).v $(VIEWS_BAD)/
	sed 's/-reference_pin \[get_pins {[^}]*}/-reference_pin [get_pins {u_missing\/CLK}/' \
		$(base_VIEWS)/$(DESIGN_NAME)_func.sdc > $(VIEWS_BAD)/$(DESIGN_NAME)_func.sdc
	! $(call check_sdc,$(VIEWS_BAD),func) > $(VIEWS_BAD)/reports/sdc.log 2>&1
	grep -q 'u_missing/CLK.* not found' $(VIEWS_BAD)/reports/sdc.log
	tail -n 3 $(VIEWS_BAD)/reports/*.log
