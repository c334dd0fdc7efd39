# CONTINUOUS INTEGRATION
# make ci runs what every landing must pass; make signoff-function and
# make early run single parts of it.
SIGNOFF_CONFIG = signoff/echo_canceller.toml
CI_OUT = $(BUILD)/ci

.PHONY: ci model-test signoff-function early floorplan-test

ci:
	NUM_CORES=$(NUM_CORES) bash scripts/ci_checks.sh

model-test:
	python3 model/test_model.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

early: $(FLOW_RESULTS)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(CI_OUT)/early

# The check must reject a copy of the placed design with one SRAM turned
floorplan-test: $(FLOW_RESULTS)/4_place.odb
	mkdir -p $(CI_OUT)
	ROTATED_ODB=$(CI_OUT)/rotated.odb $(OPENROAD) -db $< tests/rotate_macro.tcl
	! $(OPENROAD) -db $(CI_OUT)/rotated.odb scripts/check_floorplan.tcl > $(CI_OUT)/rotated.log 2>&1
	grep -q "^FAIL  macros" $(CI_OUT)/rotated.log

# SIGN-OFF
# make signoff builds the base and the two revisions to GDS and judges each
# final database with the whole sign-off run and the project's own checks:
# the scan shift through every chain, the four-state reset check, the
# floorplan check, the SRAM input report, the worst paths of each mode, the
# register latency report, the power by group and the strict antenna deck,
# then builds the views. Each check with a bad input runs it too. Every part
# runs even after another fails, and the target fails if any part fails. It
# takes hours and runs outside CI. With make -j3 and SIGNOFF_JOBS=6 the
# base's checks run beside the revisions' ECOs.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a passing run.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=
SIGNOFF_DESIGNS ?= base rev1 rev2

.PHONY: signoff power-sources

signoff:
	$(MAKE) --no-print-directory -k $(addprefix signoff-,$(SIGNOFF_DESIGNS)) views views-bad-test VIEW_DESIGNS="$(SIGNOFF_DESIGNS)"

power-sources: $(FLOW_RESULTS)/6_final.odb
	DATABASE=$< OUTPUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	git diff --exit-code signoff/power_sources.toml

# STRICT ANTENNA CHECK
# signoff's antenna check reads the router's model of the nets, and the kit's
# antenna deck lets any diode on a net protect its gates, even one that only
# a higher metal joins. The strict copy of the deck gives no such credit and
# runs on the streamed GDS, SRAM layouts included; any marker fails. Its bad
# input is one kit inverter whose input carries a long Metal1 strip.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT = $(BUILD)/antenna
.PHONY: antenna-bad-test

$(ANTENNA_OUT)/strict.drc: $(ANTENNA_DECKS)/antenna.drc scripts/antenna_strict.sed
	@mkdir -p $(@D)
	sed -f scripts/antenna_strict.sed -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	grep -q "put('has_diode', 0)" $@
	grep -q '"d" => diode, var =>' $@
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@

define antenna_strict
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(3) \
	  -rd report=$(abspath $(ANTENNA_OUT)/$(1).lyrdb) > $(ANTENNA_OUT)/$(1).log 2>&1 && \
	python3 scripts/antenna_markers.py $(ANTENNA_OUT)/$(1).lyrdb $(ANTENNA_OUT)/$(1).log
endef

antenna-bad-test: $(ANTENNA_OUT)/strict.drc tests/antenna_bad_gds.py
	klayout -b -r tests/antenna_bad_gds.py \
	  -rd kit_gds=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd output=$(ANTENNA_OUT)/bad.gds
	! { $(call antenna_strict,bad,$(ANTENNA_OUT)/bad.gds,antenna_bad); } > $(ANTENNA_OUT)/bad_markers.log 2>&1
	cat $(ANTENNA_OUT)/bad_markers.log
	grep -q "^FAIL  Ant.b_Metal1 in antenna_bad: worst ratio 410" $(ANTENNA_OUT)/bad_markers.log

# POWER TABLE CHECK
# Copies of the base run's power table with the first flop's row deleted,
# and with one power figure replaced by text, and a copy of the decap
# capacitance table without sg13g2_decap_8, the master that the routing
# stage keeps. The grouping must fail on each. POWER_BAD_TABLE and
# POWER_BAD_DATABASE can name another run's pair.
POWER_BAD = $(SIGNOFF_OUT)/power_bad
POWER_BAD_TABLE ?= $(SIGNOFF_OUT)/base/power/instances.tsv
POWER_BAD_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
.PHONY: power-bad-test

# The base run writes the table, so asking for it runs that first
$(SIGNOFF_OUT)/base/power/instances.tsv: signoff-exec-base ;

power-bad-test: $(POWER_BAD_TABLE) $(POWER_BAD_DATABASE) flow/decap_capacitance.tcl
	@mkdir -p $(POWER_BAD)
	awk -F '\t' '!deleted && $$2 ~ /^sg13g2_sdfrbpq/ {deleted = 1; next} {print}' $(POWER_BAD_TABLE) \
		> $(POWER_BAD)/deleted.tsv
	! DATABASE=$(POWER_BAD_DATABASE) POWER_TABLE=$(POWER_BAD)/deleted.tsv REPORT=$(POWER_BAD)/deleted.txt \
		$(OPENROAD) scripts/power_groups.tcl > $(POWER_BAD)/deleted.log 2>&1
	grep -q "^FAIL  rows  *database instances without a row: 1 " $(POWER_BAD)/deleted.log
	awk -F '\t' -v OFS='\t' 'NR == 3 {$$5 = "unknown"} {print}' $(POWER_BAD_TABLE) > $(POWER_BAD)/text.tsv
	! DATABASE=$(POWER_BAD_DATABASE) POWER_TABLE=$(POWER_BAD)/text.tsv REPORT=$(POWER_BAD)/text.txt \
		$(OPENROAD) scripts/power_groups.tcl > $(POWER_BAD)/text.log 2>&1
	grep -q "^FAIL  table  *lines that do not parse: 1 (line 3, leakage_w 'unknown' is not a number)" $(POWER_BAD)/text.log
	sed 's/ sg13g2_decap_8 [^ ]*\]/]/' flow/decap_capacitance.tcl > $(POWER_BAD)/capacitance.tcl
	! DATABASE=$(POWER_BAD_DATABASE) POWER_TABLE=$(POWER_BAD_TABLE) DECAP_CAPACITANCE=$(POWER_BAD)/capacitance.tcl \
		REPORT=$(POWER_BAD)/capacitance.txt $(OPENROAD) scripts/power_groups.tcl > $(POWER_BAD)/capacitance.log 2>&1
	grep -q "^FAIL  decap-capacitance  *decap masters without a capacitance in $(POWER_BAD)/capacitance.tcl: 1 (sg13g2_decap_8)" \
		$(POWER_BAD)/capacitance.log
	grep -h "^FAIL" $(POWER_BAD)/deleted.log $(POWER_BAD)/text.log $(POWER_BAD)/capacitance.log

# SPARE REPORT
# Copies of a final database with one spare moved, one resized, one supply
# pin opened, a ninth pin on one tie net and one register file cluster
# deleted. The report must fail on each with the matching line.
# SPARE_BAD_DATABASE can name another final database.
SPARE_BAD = $(SIGNOFF_OUT)/spare_bad
SPARE_BAD_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
.PHONY: spare-report-bad-test

spare-report-bad-test: $(SPARE_BAD_DATABASE) scripts/spare_report.tcl
	@mkdir -p $(SPARE_BAD)
	for test in move_spare resize_spare unpower_spare overload_spare_tie delete_spare_cluster; do \
	  SPARE_BAD_ODB=$(SPARE_BAD)/$$test.odb $(OPENROAD) -db $(SPARE_BAD_DATABASE) tests/$$test.tcl \
	    > $(SPARE_BAD)/$$test.break.log 2>&1 || exit 1; \
	  ! DATABASE=$(SPARE_BAD)/$$test.odb REPORT=$(SPARE_BAD)/$$test.txt $(OPENROAD) scripts/spare_report.tcl \
	    > $(SPARE_BAD)/$$test.log 2>&1 || exit 1; \
	done
	grep -q "^FAIL  spare-places  *spares moved: [0-9]* (spare_regs_0_nand0 from" $(SPARE_BAD)/move_spare.log
	grep -q "^FAIL  spare-masters  *spares with another master: [0-9]* (spare_regs_0_nand0 sg13g2_nand2_1 to sg13g2_nand2_2" \
		$(SPARE_BAD)/resize_spare.log
	grep -q "^FAIL  spare-supplies  *supply pins off VDD or VSS: [0-9]* (spare_regs_0_flop0/VDD on no net" \
		$(SPARE_BAD)/unpower_spare.log
	grep -q "^FAIL  spare-ties  *tie nets over 8 pins: [0-9]* (spare_regs_0_tie0_net 9 pins" $(SPARE_BAD)/overload_spare_tie.log
	grep -q "^FAIL  spare-plan  *regions under the plan: regs 133 of 152, missing 19 (spare_regs_7_flop0;" \
		$(SPARE_BAD)/delete_spare_cluster.log
	grep -h "^FAIL  spare-" $(SPARE_BAD)/*.log

# Databases that each design's revisions started from, oldest first, so
# that the spare report can tell which spares each revision used
SPARE_HISTORY_base =
SPARE_HISTORY_rev1 = $(BASE_RESULTS)/6_final.odb
SPARE_HISTORY_rev2 = $(BASE_RESULTS)/6_final.odb $(REV_WORK)/rev1/6_final.odb

# One design: its results folder and configuration
# The sign-off run writes the parasitics that the SRAM input report and the
# path reports read, so they follow it, and run even when its verdict is not
# a pass; the verdict itself is judged in signoff-run-NAME. With make -j the
# designs and their checks run side by side.
define signoff_design
.PHONY: signoff-$(1) signoff-run-$(1) signoff-exec-$(1) own-checks-$(1) sram-pins-$(1) paths-$(1) antenna-$(1) skew-$(1) \
	power-$(1) spares-$(1) classes-$(1) picture-$(1)
signoff-$(1): signoff-run-$(1) own-checks-$(1) sram-pins-$(1) paths-$(1) antenna-$(1) skew-$(1) power-$(1) spares-$(1) \
	classes-$(1) picture-$(1)

signoff-exec-$(1): $(2)/6_final.odb
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(3) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1 || true
	tail -n 40 $(SIGNOFF_OUT)/$(1).log

signoff-run-$(1): signoff-exec-$(1)
	grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$(1).log

own-checks-$(1): $(2)/6_final.odb
	@mkdir -p $(BUILD)/netlist_sim/$(1)
	$(MAKE) --no-print-directory scan-shift scan-shift-bad four-state four-state-bad \
		DATABASE=$(2)/6_final.odb NETLIST_SIM=$(BUILD)/netlist_sim/$(1)
	$(OPENROAD) -db $(2)/6_final.odb scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/netlist_sim/$(1)/floorplan.log

# SRAM inputs at the slow corner, with the sign-off run's parasitics
sram-pins-$(1): $(2)/6_final.odb signoff-exec-$(1)
	DATABASE=$(2)/6_final.odb SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/slow_1p08V_125C.spef \
		LIBRARIES="$(SLOW_LIB_FILES)" REPORT=$(SIGNOFF_OUT)/$(1)_sram_pins.txt \
		$(OPENROAD) scripts/sram_pins.tcl
	cat $(SIGNOFF_OUT)/$(1)_sram_pins.txt

# Register clock latency by clock and by clock gate, and the gates' enables,
# with the sign-off run's parasitics
skew-$(1): $(2)/6_final.odb signoff-exec-$(1)
	DATABASE=$(2)/6_final.odb SPEF_SLOW=$(SIGNOFF_OUT)/$(1)/parasitics/slow_1p08V_125C.spef \
		SPEF_FAST=$(SIGNOFF_OUT)/$(1)/parasitics/fast_1p32V_m40C.spef REPORT=$(SIGNOFF_OUT)/$(1)_clock_skew.txt \
		$(OPENROAD) scripts/clock_skew.tcl
	cat $(SIGNOFF_OUT)/$(1)_clock_skew.txt

# Power of the sign-off run's workload by group of cells, with the clock
# leaves by sink count and region
power-$(1): $(2)/6_final.odb signoff-exec-$(1)
	DATABASE=$(2)/6_final.odb POWER_TABLE=$(SIGNOFF_OUT)/$(1)/power/instances.tsv \
		REPORT=$(SIGNOFF_OUT)/$(1)_power.txt $(OPENROAD) scripts/power_groups.tcl
	cat $(SIGNOFF_OUT)/$(1)_power.txt

# Spares by region with their places, masters, supplies, clocks and ties,
# the spares in use, and the decap with its capacitance
spares-$(1): $(2)/6_final.odb $$(SPARE_HISTORY_$(1))
	@mkdir -p $(SIGNOFF_OUT)
	DATABASE=$(2)/6_final.odb START_DATABASE="$$(SPARE_HISTORY_$(1))" REPORT=$(SIGNOFF_OUT)/$(1)_spares.txt \
		$(OPENROAD) scripts/spare_report.tcl

# The strict antenna deck on the design's GDS
antenna-$(1): $(2)/6_final.gds $(ANTENNA_OUT)/strict.drc
	$(call antenna_strict,$(1),$(2)/6_final.gds,$(DESIGN_NAME))

# The routed layout with every spare cluster outlined
picture-$(1): $(2)/6_final.odb $(2)/6_final.def
	@mkdir -p $(SIGNOFF_OUT)
	BOXES=$(SIGNOFF_OUT)/$(1)_spare_boxes.txt $(OPENROAD) -db $(2)/6_final.odb scripts/spare_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(2)/6_final.def -rd png=$(SIGNOFF_OUT)/$(1)_layout.png \
		-rd width=640 -rd marks=$(SIGNOFF_OUT)/$(1)_spare_boxes.txt

# Worst setup path of each class, with the sign-off run's parasitics
classes-$(1): $(2)/6_final.odb signoff-exec-$(1)
	DATABASE=$(2)/6_final.odb SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/slow_1p08V_125C.spef \
		LIBRARIES="$(SLOW_LIB_FILES)" REPORT=$(SIGNOFF_OUT)/$(1)_classes.txt \
		$(OPENROAD) scripts/path_classes.tcl
	cat $(SIGNOFF_OUT)/$(1)_classes.txt

# Worst paths of each mode, setup at the slow corner and hold at the fast
paths-$(1): $(2)/6_final.odb signoff-exec-$(1)
	@mkdir -p $(SIGNOFF_OUT)/$(1)_paths
	for mode in func capture shift; do \
	  CORNER=slow MODE=$$$$mode CHECK=setup LIBRARIES="$(SLOW_LIB_FILES)" DATABASE=$(2)/6_final.odb \
	    SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/slow_1p08V_125C.spef REPORT=$(SIGNOFF_OUT)/$(1)_paths/$$$$mode.setup.txt \
	    $(OPENROAD) scripts/path_report.tcl > $(SIGNOFF_OUT)/$(1)_paths/$$$$mode.setup.log 2>&1 || exit 1; \
	  CORNER=fast MODE=$$$$mode CHECK=hold LIBRARIES="$(FAST_LIB_FILES)" DATABASE=$(2)/6_final.odb \
	    SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/fast_1p32V_m40C.spef REPORT=$(SIGNOFF_OUT)/$(1)_paths/$$$$mode.hold.txt \
	    $(OPENROAD) scripts/path_report.tcl > $(SIGNOFF_OUT)/$(1)_paths/$$$$mode.hold.log 2>&1 || exit 1; \
	done
endef

$(eval $(call signoff_design,base,$(FLOW_RESULTS),$(SIGNOFF_CONFIG)))
$(eval $(call signoff_design,rev1,$(REV_WORK)/rev1,signoff/echo_canceller_rev1.toml))
$(eval $(call signoff_design,rev2,$(REV_WORK)/rev2,signoff/echo_canceller_rev2.toml))
signoff-exec-base: power-sources
signoff-base: antenna-bad-test power-bad-test spare-report-bad-test
signoff-exec-rev1: $(REV_WORK)/rev1/design.json
signoff-exec-rev2: $(REV_WORK)/rev2/design.json
signoff-rev1: check-macros-rev1 check-macros-test
signoff-rev2: check-macros-rev2

# DECAP CAPACITANCE
# The committed table must match a fresh simulation of the kit's decap cells
.PHONY: decap-capacitance

decap-capacitance:
	git ls-files --error-unmatch flow/decap_capacitance.tcl > /dev/null
	python3 scripts/decap_capacitance.py flow/decap_capacitance.tcl
	git diff --exit-code flow/decap_capacitance.tcl

signoff-base: decap-capacitance

