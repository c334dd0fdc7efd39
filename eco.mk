# LATE CHANGES
# The frozen RTL and flow stay as they are. Each late change is a set of
# patches in eco/, applied in order to a copy of HEAD in build/eco/NAME. A new
# copy replaces everything but the copy's own build folder.
ECO_WORK = $(BUILD)/eco
ECO_CORES = 4
ECO_PARTS = rtl model tb doc
ECO_CHANGES_01 = 01_rounding
ECO_CHANGES_02 = 01_rounding 02_update_guard

.PHONY: eco eco-bench eco-size eco-base-copy eco-01-copy eco-02-copy
.PHONY: eco-01-bench eco-02-bench

eco: eco-bench eco-size
eco-bench: eco-01-bench eco-02-bench

# The reference cases are written again from the copy's own model, so that
# a change of the rounding reaches the bench's vectors.
define eco_copy
	mkdir -p $(ECO_WORK)/$(1)/build
	find $(ECO_WORK)/$(1) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive HEAD | tar -x -C $(ECO_WORK)/$(1)
	for change in $(2); do \
	  for part in $(ECO_PARTS); do \
	    if [ -f eco/$$change/$$part.patch ]; then \
	      echo "apply eco/$$change/$$part.patch"; \
	      patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_WORK)/$(1) < eco/$$change/$$part.patch || exit 1; \
	    fi; \
	  done; \
	done
	cd $(ECO_WORK)/$(1) && python3 model/gen_cases.py && python3 model/test_model.py
endef

eco-base-copy:
	$(call eco_copy,base,)

eco-01-copy:
	$(call eco_copy,01,$(ECO_CHANGES_01))

eco-02-copy:
	$(call eco_copy,02,$(ECO_CHANGES_02))

# BENCH
define eco_bench
	cd $(ECO_WORK)/$(1) && signoff run signoff/echo_canceller.toml --only design,bench -j $(ECO_CORES) \
	  --out build/signoff 2>&1 | tee build/bench.log
	grep -q "^SIGNOFF PARTIAL" $(ECO_WORK)/$(1)/build/bench.log
endef

eco-01-bench: eco-01-copy
	$(call eco_bench,01)

eco-02-bench: eco-02-copy
	$(call eco_bench,02)

# SIZE
# Every copy is synthesized flat, as the frozen netlist was, and once more
# with its hierarchy kept. MAKEFLAGS is cleared, so that no variable given to
# this make reaches the copy's own.
define eco_synth
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(ECO_WORK)/$(1) synth NUM_CORES=$(ECO_CORES) BUILD=build/flat SYNTH_HIERARCHICAL=0
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(ECO_WORK)/$(1) synth NUM_CORES=$(ECO_CORES) BUILD=build/hier SYNTH_HIERARCHICAL=1
endef

eco-size: eco-base-copy eco-01-copy eco-02-copy
	$(call eco_synth,base)
	$(call eco_synth,01)
	$(call eco_synth,02)
	python3 scripts/eco_size.py $(ECO_WORK) base 01 02 | tee $(ECO_WORK)/size.txt
