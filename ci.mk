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
# make signoff builds every stage to GDS and judges the final database with
# the whole sign-off run and the project's own checks: the scan shift through
# every chain, the four-state reset check and the floorplan check, each with
# its bad input. Every part runs even after another fails, and the target
# fails if any part fails. It takes hours and runs outside CI.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a passing run.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=
SIGNOFF_DESIGNS ?= base rev1 rev2

.PHONY: signoff power-sources

signoff:
	$(MAKE) --no-print-directory -k $(addprefix signoff-,$(SIGNOFF_DESIGNS)) views VIEW_DESIGNS="$(SIGNOFF_DESIGNS)"

power-sources: $(FLOW_RESULTS)/6_final.odb
	DATABASE=$< OUTPUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	git diff --exit-code signoff/power_sources.toml

# One design: its results folder and configuration
# The sign-off run writes the parasitics that the SRAM input report and the
# path reports read, so they follow it, and run even when its verdict is not
# a pass; the verdict itself is judged in signoff-run-NAME. With make -j the
# designs and their checks run side by side.
define signoff_design
.PHONY: signoff-$(1) signoff-run-$(1) signoff-exec-$(1) own-checks-$(1) sram-pins-$(1) paths-$(1)
signoff-$(1): signoff-run-$(1) own-checks-$(1) sram-pins-$(1) paths-$(1)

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
signoff-exec-rev1: $(REV_WORK)/rev1/design.json
signoff-exec-rev2: $(REV_WORK)/rev2/design.json
signoff-rev1: check-macros-rev1 check-macros-test
signoff-rev2: check-macros-rev2
