# Whole sign-off of every level from the committed files

SIGNOFF_JOBS ?= 7
SIGNOFF_GRADE_CHECKS := flat-timing power ir-engine
# Flat timing's two corners and the three power runs of a grade go side by side
SIGNOFF_CHECK_JOBS := 2
SIGNOFF_CHECKS := scan-shift reset-xcheck bench-gating

# Top under the own checks
TOP_LAYOUT ?= $(ENGINE)
TOP_SDC ?= $(ENGINE_SDC)

# The own checks read the benches from the patched copy of tb/
OWN_CHECK_SETTINGS = TB_DIR=$(SRC)/tb

# Levels, configurations and own checks of the sign-off
SIGNOFF_BUILDS := final-obe_partition abstract-obe_partition final-obe_engine abstract-obe_engine bench-sources
# The partition is signed off first, since the engine's check of its levels reads the partition's run, and the two
# grades of a level go side by side on half the cores each.
SIGNOFF_LEVELS := obe_partition obe_engine
level_configs = $(foreach grade,$(GRADES),signoff/$(1)$(GRADE_SUFFIX_$(grade)).toml)
SIGNOFF_CONFIGS := $(foreach level,$(SIGNOFF_LEVELS),$(call level_configs,$(level)))
SIGNOFF_OWN := signoff-checks-own own-tests
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt

.PHONY: signoff-checks signoff-checks-own own-tests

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

# Own checks with the patched benches
signoff-checks-own: bench-sources
	$(MAKE) --no-print-directory signoff-checks $(OWN_CHECK_SETTINGS)

# The ring's frame registers against the ring reset, and the planted faults of the engine tag and of that proof
own-tests: bench-sources
	@failed=; \
	for check in ring-reset-frames ring-reset-frames-negative tag-bench-negative; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-tests: failed:$$failed"; exit 1; fi; \
	echo "own-tests: every check passed"
