# REVISIONS
# Each revision is an ECO script on the previous routed database: rev1 on
# the frozen base, rev2 on rev1. The changed RTL is a patched copy, made and
# synthesized flat under REV_WORK/eco, whose netlist the ECO copies from and
# which equivalence is proved against.
BASE_RESULTS ?= $(FLOW_RESULTS)
REV_WORK ?= $(BUILD)
REV_ECO = $(REV_WORK)/eco
REV_STAMPS = $(REV_WORK)/stamps
REV_NETLIST = build/flat/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v
REV_SOURCE = $(shell git rev-parse HEAD:rtl HEAD:model HEAD:tb HEAD:doc HEAD:design.json HEAD:flow/config.mk HEAD:constraints)
ECO_SCRIPTS = flow/config.mk flow/load.tcl flow/spares.tcl $(CONSTRAINTS) scripts/eco_patch.tcl scripts/eco_patch.py \
	scripts/eco_size.py scripts/eco_layout.tcl

.PHONY: rev1 rev2 rev-netlists
rev1: $(REV_WORK)/rev1/6_final.odb $(REV_WORK)/rev1/design.json
rev2: $(REV_WORK)/rev2/6_final.odb $(REV_WORK)/rev2/design.json
rev-netlists: $(REV_ECO)/01/$(REV_NETLIST) $(REV_ECO)/02/$(REV_NETLIST)

# As the content stamps of the flow, in a folder of their own
define rev_stamp
$(REV_STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(REV_STAMPS)
	@{ sha256sum $(2); $(foreach setting,$(3),echo '$(setting) = $($(setting))';) } > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call rev_stamp,eco01,$(wildcard eco/01_rounding/*.patch) eco.mk,REV_SOURCE $(SYNTH_SETTINGS)))
$(eval $(call rev_stamp,eco02,$(wildcard eco/01_rounding/*.patch eco/02_update_guard/*.patch) eco.mk,REV_SOURCE $(SYNTH_SETTINGS)))
$(eval $(call rev_stamp,rev1,$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.slow.spef $(BASE_RESULTS)/6_final.fast.spef \
	$(REV_ECO)/01/$(REV_NETLIST) eco/01_rounding/eco.tcl $(ECO_SCRIPTS),GDS_FILES))
$(eval $(call rev_stamp,rev2,$(REV_WORK)/rev1/6_final.odb $(REV_WORK)/rev1/6_final.slow.spef $(REV_WORK)/rev1/6_final.fast.spef \
	$(REV_ECO)/02/$(REV_NETLIST) eco/02_update_guard/eco.tcl $(ECO_SCRIPTS),GDS_FILES))

# CHANGED NETLISTS
# The patched copy is synthesized flat, as the frozen netlist was. The copy's
# own stamps leave an unchanged netlist alone, so it is touched here.
$(REV_ECO)/01/$(REV_NETLIST): ECO_WORK = $(REV_ECO)
$(REV_ECO)/01/$(REV_NETLIST): $(REV_STAMPS)/eco01.sha256
	$(call eco_copy,01,$(ECO_CHANGES_01))
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(REV_ECO)/01 synth NUM_CORES=$(NUM_CORES) BUILD=build/flat SYNTH_HIERARCHICAL=0
	touch $@

$(REV_ECO)/02/$(REV_NETLIST): ECO_WORK = $(REV_ECO)
$(REV_ECO)/02/$(REV_NETLIST): $(REV_STAMPS)/eco02.sha256
	$(call eco_copy,02,$(ECO_CHANGES_02))
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(REV_ECO)/02 synth NUM_CORES=$(NUM_CORES) BUILD=build/flat SYNTH_HIERARCHICAL=0
	touch $@

# DESIGN FILES
# signoff reads the paths of a design file from the project's root, so the
# copy's paths get the copy's folder in front. The bench also runs from the
# root, so every run is told where the copy's reference cases lie.
define rev_design
	@mkdir -p $(dir $(2))
	python3 -c 'import json, sys; \
	prefix, design = sys.argv[1] + "/", json.load(open(sys.argv[1] + "/design.json")); \
	design["files"] = [prefix + path for path in design["files"]]; \
	design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	design["bench"]["data"] = [prefix + path for path in design["bench"]["data"]]; \
	design["bench"]["plusargs"] = [run + " +cases=" + prefix + "tests/cases" for run in design["bench"]["plusargs"]]; \
	design["spec"], design["model"] = prefix + design["spec"], prefix + design["model"]; \
	design["flow"] = {"config": prefix + design["flow"]["config"], "sdc": [prefix + path for path in design["flow"]["sdc"]]}; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(1) $(2)
endef

$(REV_WORK)/rev1/design.json: $(REV_ECO)/01/$(REV_NETLIST)
	$(call rev_design,$(REV_ECO)/01,$@)

$(REV_WORK)/rev2/design.json: $(REV_ECO)/02/$(REV_NETLIST)
	$(call rev_design,$(REV_ECO)/02,$@)

# ECO RUNS
# Each writes the database, DEF, GDS, netlist, SDC and SPEF per corner into
# its folder, with its report in reports/eco.rpt.
$(REV_WORK)/rev1/6_final.odb: $(REV_STAMPS)/rev1.sha256
	@mkdir -p $(REV_WORK)/rev1/reports
	rm -f $@
	ECO_START=$(BASE_RESULTS) ECO_RESULTS=$(REV_WORK)/rev1 ECO_NETLIST=$(REV_ECO)/01/$(REV_NETLIST) \
	  $(OPENROAD) eco/01_rounding/eco.tcl 2>&1 | tee $(REV_WORK)/rev1/reports/eco.log

$(REV_WORK)/rev2/6_final.odb: $(REV_STAMPS)/rev2.sha256
	@mkdir -p $(REV_WORK)/rev2/reports
	rm -f $@
	ECO_START=$(REV_WORK)/rev1 ECO_RESULTS=$(REV_WORK)/rev2 ECO_NETLIST=$(REV_ECO)/02/$(REV_NETLIST) \
	  $(OPENROAD) eco/02_update_guard/eco.tcl 2>&1 | tee $(REV_WORK)/rev2/reports/eco.log

# Written after each revision's database, as in the final stage
$(foreach rev,rev1 rev2,$(eval $(addprefix $(REV_WORK)/$(rev)/,$(FINAL_FILES)): $(REV_WORK)/$(rev)/6_final.odb ;))

# SRAMS KEPT IN PLACE
# Name, master, location and orientation of every SRAM equal those of the
# start database. The test must reject a copy of rev1 with one SRAM moved.
.PHONY: check-macros-rev1 check-macros-rev2 check-macros-test
check-macros-rev1: $(REV_WORK)/rev1/6_final.odb
	START_ODB=$(BASE_RESULTS)/6_final.odb REVISION_ODB=$< $(OPENROAD) scripts/check_macros_fixed.tcl

check-macros-rev2: $(REV_WORK)/rev2/6_final.odb
	START_ODB=$(REV_WORK)/rev1/6_final.odb REVISION_ODB=$< $(OPENROAD) scripts/check_macros_fixed.tcl

check-macros-test: $(REV_WORK)/rev1/6_final.odb
	MOVED_ODB=$(REV_WORK)/moved.odb $(OPENROAD) -db $< tests/move_macro.tcl
	! START_ODB=$< REVISION_ODB=$(REV_WORK)/moved.odb $(OPENROAD) scripts/check_macros_fixed.tcl \
	  > $(REV_WORK)/moved.log 2>&1
	grep -q "^FAIL  u_up.u_coef.u_ram1.u_macro was" $(REV_WORK)/moved.log
