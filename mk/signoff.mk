# Whole sign-off of every level from the committed files

SIGNOFF_JOBS ?= 7
SIGNOFF_GRADE_CHECKS := flat-timing power ir-engine
# Flat timing's two corners and the three power runs of a grade go side by side
SIGNOFF_CHECK_JOBS := 2
SIGNOFF_CHECKS := scan-shift reset-xcheck bench-gating

# Top under the own checks
TOP_LAYOUT ?= $(ENGINE)
TOP_SDC ?= $(ENGINE_SDC)

# Release 1.4's engine under the own checks: the ECO's layout and constraints, and the patched copy of the sources
ECO_SRC_DIR = $(BUILD)/eco/src
ECO_CHECK_SETTINGS = TOP_LAYOUT=$(ECO_ENGINE) TOP_SDC=$(ECO_ENGINE_SDC) RTL_DIR=$(ECO_SRC_DIR)/rtl \
  TB_DIR=$(ECO_SRC_DIR)/tb BENCH_DESIGN=designs/obe_engine_eco.json

# Levels, configurations and own checks of the sign-off
SIGNOFF_BUILDS := final-obe_partition abstract-obe_partition final-obe_engine abstract-obe_engine eco-sources \
  synth-obe_engine_eco final-obe_engine_eco abstract-obe_engine_eco
# The partition is signed off first, since the engine's check of its levels reads the partition's run, and the two
# grades of a level go side by side on half the cores each.
# Release 1.4 signs off the ECO'd engine; release 1.3's engine is built as its start.
SIGNOFF_LEVELS := obe_partition obe_engine_eco
level_configs = $(foreach grade,$(GRADES),signoff/$(1)$(GRADE_SUFFIX_$(grade)).toml)
SIGNOFF_CONFIGS := $(foreach level,$(SIGNOFF_LEVELS),$(call level_configs,$(level)))
SIGNOFF_OWN := signoff-checks-eco eco-checks
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt

.PHONY: signoff-checks signoff-checks-eco eco-checks

# Build every level, sign off each level's grades side by side, then run the own checks
# A failed level or check does not stop the rest, so that one run shows every miss; the target fails at the end. The
# configurations read build/, so no other build folder is signed off. Each step is a recipe line of its own, so that
# make -n only prints the sign-off runs.
signoff:
	@test "$(abspath $(BUILD))" = "$(abspath build)" \
	  || { echo "signoff: the configurations read build/, not $(BUILD)"; exit 1; }
	$(MAKE) $(SIGNOFF_BUILDS)
	@rm -f $(SIGNOFF_FAILED)
	@$(foreach level,$(SIGNOFF_LEVELS),\
	  for config in $(call level_configs,$(level)); do \
	    log=$(BUILD)/signoff_$$(basename $$config .toml).log; \
	    echo "signoff: $$config, log in $$log"; \
	    { signoff run $$config -j $(SIGNOFF_JOBS) --record > $$log 2>&1 || echo "$$config" >> $(SIGNOFF_FAILED); } & \
	  done; \
	  wait; \
	  for config in $(call level_configs,$(level)); do \
	    grep -E '^(PASS|FAIL|N/A|OPEN|SIGNOFF|figures)' $(BUILD)/signoff_$$(basename $$config .toml).log; \
	  done;)
	@for own in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$own || echo "$$own" >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "signoff: every level and check passed"

# Run each own check in a make of its own, those that depend on the period once for each grade
signoff-checks:
	@failed=; \
	for grade in $(GRADES); do \
	  for check in $(SIGNOFF_GRADE_CHECKS); do \
	    echo "signoff: $$check at $$grade"; \
	    $(MAKE) --no-print-directory -j $(SIGNOFF_CHECK_JOBS) $$check GRADE=$$grade || failed="$$failed $$check-$$grade"; \
	  done; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: every check passed"

# Own checks on release 1.4's engine
signoff-checks-eco: eco-sources
	$(MAKE) --no-print-directory signoff-checks $(ECO_CHECK_SETTINGS)

# The ECO's own tests: the tag paths at both grades, the netlist against release 1.3's RTL, and the swapped tag bits
eco-checks: eco-sources
	@failed=; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory eco-tag-report GRADE=$$grade || failed="$$failed eco-tag-report-$$grade"; \
	done; \
	for check in equiv-obe_engine_eco-release eco-bench-negative; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed"
