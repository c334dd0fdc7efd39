SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
BUILD ?= build
DESIGN_JSON ?= design.json
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/config.mk

export NUM_CORES
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export FLOW_SDC = constraints/flow.sdc
export FLOW_RESULTS = $(BUILD)/flow
export FLOW_REPORTS = $(FLOW_RESULTS)/reports
FLOW_LOGS = $(FLOW_RESULTS)/logs
STAMPS = $(FLOW_RESULTS)/stamps

ORFS_WORK = $(abspath $(BUILD)/orfs)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_WORK) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES)
export SYNTH_ODB = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_synth.odb

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

RTL = $(DESIGN_JSON) $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS = constraints/common.sdc $(FLOW_SDC)

.PHONY: synth floorplan pdn place cts route repair final check-floorplan FORCE
synth: $(SYNTH_ODB)
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
pdn: $(FLOW_RESULTS)/3_pdn.odb
place: $(FLOW_RESULTS)/4_place.odb
cts: $(FLOW_RESULTS)/5_cts.odb
route: $(FLOW_RESULTS)/6_route.odb
repair: $(FLOW_RESULTS)/6_repair.odb
final: $(FLOW_RESULTS)/6_final.odb

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes. The stamp
# holds the hashes of its input files and the values of its settings, and is
# rewritten only when they differ, so its date moves with the content and
# not with the files' dates. Synthesis takes its settings by value, so that
# a change to a later stage's setting does not synthesize again.
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); $(foreach setting,$(3),echo '$(setting) = $($(setting))';) } > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; echo "$(1): inputs changed"; fi
endef

SYNTH_SETTINGS = DESIGN_NAME PLATFORM ADDITIONAL_LEFS ADDITIONAL_LIBS CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
	DONT_USE_CELLS ABC_AREA ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL

$(eval $(call stamp,synth,$(RTL),$(SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(SYNTH_ODB) flow/config.mk flow/load.tcl flow/floorplan.tcl flow/scan.tcl $(CONSTRAINTS)))
$(eval $(call stamp,pdn,$(FLOW_RESULTS)/2_floorplan.odb flow/config.mk flow/load.tcl flow/pdn.tcl $(CONSTRAINTS)))
$(eval $(call stamp,place,$(FLOW_RESULTS)/3_pdn.odb flow/config.mk flow/load.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl $(CONSTRAINTS)))
$(eval $(call stamp,cts,$(FLOW_RESULTS)/4_place.odb flow/config.mk flow/load.tcl flow/cts.tcl flow/spares.tcl $(CONSTRAINTS)))
$(eval $(call stamp,route,$(FLOW_RESULTS)/5_cts.odb flow/config.mk flow/load.tcl flow/route.tcl flow/spares.tcl $(CONSTRAINTS)))
$(eval $(call stamp,repair,$(FLOW_RESULTS)/6_route.odb flow/config.mk flow/load.tcl flow/extract.tcl flow/repair.tcl flow/spares.tcl $(CONSTRAINTS)))
$(eval $(call stamp,final,$(FLOW_RESULTS)/6_repair.odb flow/config.mk flow/load.tcl flow/final.tcl $(CONSTRAINTS) \
	scripts/check_floorplan.tcl scripts/layout_picture.py,GDS_FILES))

# SYNTHESIS
$(SYNTH_ODB): $(STAMPS)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth

# OWN STAGES
$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $@
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_floorplan.log

$(FLOW_RESULTS)/3_pdn.odb: $(STAMPS)/pdn.sha256
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $@
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_LOGS)/3_pdn.log

$(FLOW_RESULTS)/4_place.odb: $(STAMPS)/place.sha256
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $@
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/4_place.log

$(FLOW_RESULTS)/5_cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $@
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/5_cts.log

$(FLOW_RESULTS)/6_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $@
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/6_route.log

$(FLOW_RESULTS)/6_repair.odb: $(STAMPS)/repair.sha256
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $@
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(FLOW_LOGS)/6_repair.log

# The final stage also writes the netlist, DEF, GDS, SPEF per corner and SDC.
$(FLOW_RESULTS)/6_final.odb: $(STAMPS)/final.sha256
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $@
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_LOGS)/6_final.log

# The final stage writes these after its database. Named here, they are
# waited for under make -j, not taken as missing sources.
FINAL_FILES = 6_final.def 6_final.v 6_final.sdc 6_final.gds 6_final.slow.spef 6_final.fast.spef
$(addprefix $(FLOW_RESULTS)/,$(FINAL_FILES)): $(FLOW_RESULTS)/6_final.odb ;

# CHECKS
check-floorplan: $(FLOW_RESULTS)/4_place.odb
	$(OPENROAD) -db $< scripts/check_floorplan.tcl
# ci.mk names the revisions' folders, so it follows revision.mk
include scan.mk
include eco.mk
include revision.mk
include ci.mk
include views.mk
