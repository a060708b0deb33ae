# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := obe_partition obe_engine
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CHECK_THREADS := 1
HANDOFF_CHECK_TIMEOUT := 600

# Sign-off runs: one configuration a level and grade, named as the level with the grade's suffix
HANDOFF_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES),$(level)$(GRADE_SUFFIX_$(grade))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES),\
  $(eval HANDOFF_LEVEL_$(level)$(GRADE_SUFFIX_$(grade)) := $(level))\
  $(eval HANDOFF_GRADE_$(level)$(GRADE_SUFFIX_$(grade)) := $(grade))))

# Sources of each level: final layout, constraints of each mode, and the report of each sign-off run
HANDOFF_SOURCE_obe_partition ?= $(PART)
HANDOFF_SDC_obe_partition_func ?= constraints/obe_partition.func.sdc
HANDOFF_SDC_obe_partition_shift ?= constraints/obe_partition.shift.sdc
HANDOFF_SOURCE_obe_engine ?= $(ENGINE)
HANDOFF_SDC_obe_engine_func ?= constraints/obe_engine.func.sdc
HANDOFF_SDC_obe_engine_shift ?= constraints/obe_engine.shift.sdc
$(foreach run,$(HANDOFF_RUNS),$(eval HANDOFF_SIGNOFF_$(run) ?= $(BUILD)/signoff/$(run)/report.json))

# The SPEF of each level is the sign-off's extraction of its final layout
# Every grade signs off the same layout, and the sign-off writes one extraction under each corner's name, so the
# first grade's SS file serves every grade and corner.
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval HANDOFF_SPEF_$(level) ?= $(BUILD)/signoff/$(level)$(GRADE_SUFFIX_$(firstword $(GRADES)))/parasitics/SS.spef))

# Resolved constraints, one file a level, grade, mode and corner, named after the sign-off run they come from
# The budgets are resolved in OpenROAD, the timer that sign-off runs, with the sign-off's own extraction and
# libraries. The router's timer, the flow's extraction and the kit's unchanged clock gate views each pick other
# reference pins from the same layout.
HANDOFF_TIMER ?= openroad
HANDOFF_SDC := $(BUILD)/handoff_sdc
HANDOFF_SDC_THREADS := 4
handoff_sdc_files = $(foreach grade,$(GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_SDC)/$(1)$(GRADE_SUFFIX_$(grade))_$(corner).$(mode).sdc)))
handoff_partition_views = $(HANDOFF_SOURCE_obe_partition)/abstract/obe_partition.lef \
  $(HANDOFF_SOURCE_obe_partition)/abstract/obe_partition_$(1).lib

# $(1): sign-off run, $(2): mode, $(3): corner, $(4): level, $(5): grade
define handoff_sdc_rule
$(HANDOFF_SDC)/$(1)_$(3).$(2).sdc: $(call sums,$(HANDOFF_SOURCE_$(4))/6_final.def $(HANDOFF_SDC_$(4)_$(2)) \
    $(if $(filter obe_engine,$(4)),$(call handoff_partition_views,$(3))) scripts/write_handoff_sdc.tcl $(FLOW_COMMON)) \
    $(HANDOFF_SIGNOFF_$(1))
	@mkdir -p $$(@D)
	env -u SCAN_CONTROLS_FREE -u NO_DRIVING_CELLS LEVEL=$(4) RUN=$(1) GRADE=$(5) CORE_PERIOD=$(GRADE_PERIOD_PS_$(5)) \
	  MODE=$(2) LIB_CORNER=$(3) THREADS=$(HANDOFF_SDC_THREADS) \
	  DEF=$(HANDOFF_SOURCE_$(4))/6_final.def SPEF=$(dir $(HANDOFF_SIGNOFF_$(1)))parasitics/$(3).spef \
	  SDC_FILES="$(HANDOFF_SDC_$(4)_$(2))" SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_$(1)) OUT=$$@ \
	  $(if $(filter obe_engine,$(4)),EXTRA_LEFS=$(word 1,$(call handoff_partition_views,$(3))) \
	    EXTRA_LIBS=$(word 2,$(call handoff_partition_views,$(3)))) \
	  $(HANDOFF_TIMER) -no_splash -no_init -exit -threads $(HANDOFF_SDC_THREADS) scripts/write_handoff_sdc.tcl \
	  > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }
	@grep '^handoff-sdc: ' $$(basename $$@).log
endef
$(foreach run,$(HANDOFF_RUNS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(run),$(mode),$(corner),$(HANDOFF_LEVEL_$(run)),$(HANDOFF_GRADE_$(run)))))))

# Sign-off reports and extractions come from the sign-off command alone
$(foreach run,$(HANDOFF_RUNS),$(HANDOFF_SIGNOFF_$(run))):
	@echo "handoff: no sign-off report $@; the constraints are resolved from the sign-off of the final layout"
	@exit 1
$(sort $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SPEF_$(level)))):
	@echo "handoff: no sign-off extraction $@; only a sign-off run writes it"
	@exit 1

.PHONY: handoff handoff-sdc handoff-manifest handoff-check handoff-check-negative
handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sdc_files,$(level)))

handoff: $(HANDOFF_SOURCE_obe_partition)/6_final.gds $(HANDOFF_SOURCE_obe_partition)/abstract/obe_partition.lef \
    $(HANDOFF_SOURCE_obe_engine)/6_final.gds $(HANDOFF_SOURCE_obe_engine)/abstract/obe_engine.lef \
    $(HANDOFF_SPEF_obe_partition) $(HANDOFF_SPEF_obe_engine) handoff-sdc
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/obe_partition $(HANDOFF)/obe_engine
	cp $(HANDOFF_SOURCE_obe_partition)/6_final.gds $(HANDOFF)/obe_partition/obe_partition.gds
	cp $(HANDOFF_SOURCE_obe_partition)/6_final.v $(HANDOFF)/obe_partition/obe_partition.v
	cp $(HANDOFF_SPEF_obe_partition) $(HANDOFF)/obe_partition/obe_partition.spef
	cp $(HANDOFF_SOURCE_obe_partition)/abstract/obe_partition.lef $(HANDOFF)/obe_partition/
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SOURCE_obe_partition)/abstract/obe_partition_$$corner.lib $(HANDOFF)/obe_partition/; done
	cp $(call handoff_sdc_files,obe_partition) $(HANDOFF)/obe_partition/
	cp $(HANDOFF_SOURCE_obe_engine)/6_final.gds $(HANDOFF)/obe_engine/obe_engine.gds
	cp $(HANDOFF_SOURCE_obe_engine)/6_final.v $(HANDOFF)/obe_engine/obe_engine.v
	cp $(HANDOFF_SPEF_obe_engine) $(HANDOFF)/obe_engine/obe_engine.spef
	cp $(HANDOFF_SOURCE_obe_engine)/abstract/obe_engine.lef $(HANDOFF)/obe_engine/
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SOURCE_obe_engine)/abstract/obe_engine_$$corner.lib $(HANDOFF)/obe_engine/; done
	cp $(call handoff_sdc_files,obe_engine) $(HANDOFF)/obe_engine/
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@$(call handoff_step,$(HANDOFF),$(HANDOFF_CHECK),manifest,$(OPENROAD_EXE),$(HANDOFF_CHECK_THREADS))
	@cat $(HANDOFF)/MANIFEST

# One step of the check script in a fresh session, without the constraints' run-time switches
# $(1): views folder, $(2): work folder, $(3): step, $(4): timer, $(5): threads
handoff_step = env -u SCAN_CONTROLS_FREE -u NO_DRIVING_CELLS HANDOFF=$(1) WORK=$(2) STEP=$(3) \
  GRADE_SUFFIXES="$(foreach grade,$(GRADES),$(grade) {$(GRADE_SUFFIX_$(grade))})" \
  SIGNOFF_REPORTS="$(foreach run,$(HANDOFF_RUNS),$(run) $(HANDOFF_SIGNOFF_$(run)))" \
  SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) timeout $(HANDOFF_CHECK_TIMEOUT) \
  $(4) -no_splash -no_init -exit -threads $(5) scripts/handoff_check.tcl

# List the views: file, view, level, grade, corner, bytes and sha256
handoff-manifest:
	@$(call handoff_step,$(HANDOFF),$(HANDOFF_CHECK),manifest,$(OPENROAD_EXE),$(HANDOFF_CHECK_THREADS))

# Timing of each sign-off run, mode and corner with the hand-off constraints alone, in the sign-off's timer
# Worst setup and hold slack with each grade's SDC on the sign-off's extraction must come within the tolerance, in
# ps, of that grade's sign-off figures, and the hand-off SPEF must give the same SDC's slack on the sign-off's
# extraction within the same tolerance. The sign-off reports slack to the femtosecond, so the tolerance only absorbs
# rounding.
HANDOFF_SLACK_TOLERANCE := 1
HANDOFF_TIMING_THREADS := 4
HANDOFF_TIMING_STEPS := $(foreach run,$(HANDOFF_RUNS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),timing-$(run)-$(mode)-$(corner))))

# Views, pins, arcs and clock insertion of the hand-off, one fresh session a corner, then timing
# A step passes only if it exits 0, prints its PASS line and the tool printed no warning or error, so a view that
# the tool read only in part fails. A step that crashes or runs out of time has no PASS line.
# $(1): views folder, $(2): work folder
define handoff_check
	@rm -rf $(2)
	@mkdir -p $(2)
	@failed=; \
	for step in views $(HANDOFF_CORNERS) $(HANDOFF_TIMING_STEPS); do \
	  case $$step in \
	    timing-*) $(call handoff_step,$(1),$(2),$$step,$(HANDOFF_TIMER),$(HANDOFF_TIMING_THREADS)) > $(2)/$$step.log 2>&1;; \
	    *) $(call handoff_step,$(1),$(2),$$step,$(OPENROAD_EXE),$(HANDOFF_CHECK_THREADS)) > $(2)/$$step.log 2>&1;; \
	  esac; status=$$?; \
	  grep -E '^(handoff-check|FAIL)' $(2)/$$step.log; \
	  if grep -qE '^(\[WARNING|\[ERROR|Warning|Error)' $(2)/$$step.log; then \
	    grep -E '^(\[WARNING|\[ERROR|Warning|Error)' $(2)/$$step.log | head -n 5 | sed "s/^/FAIL: $$step: tool: /"; \
	    status=1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "^handoff-check: $$step: PASS$$" $(2)/$$step.log; then \
	    echo "handoff-check: $$step failed (exit $$status, $(2)/$$step.log)"; failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL in$$failed: $(1)"; exit 1; fi; \
	echo "handoff-check: PASS, views of both levels at $(HANDOFF_CORNERS), $(words $(HANDOFF_TIMING_STEPS)) timing sessions: $(1)"
endef

handoff-check:
	$(call handoff_check,$(HANDOFF),$(HANDOFF_CHECK))

# Planted faults: the check must fail on each, with its own message
# The planted folders link to the real views and copy only the ones they change. A folder whose views are all present
# gets a fresh MANIFEST, so that its planted fault is the only difference. A fault in the constraints is timed in
# the one session it touches.
HANDOFF_PLANTED := $(HANDOFF_CHECK)/planted
HANDOFF_FAULTS := lef_pin missing_corner no_arcs truncated sourced uncertainty spef_other_run period_1ghz
HANDOFF_FAULT_lef_pin := obe_engine pin ring_in_valid is missing from the LEF
HANDOFF_FAULT_missing_corner := obe_partition/obe_partition_FF.lib is missing
HANDOFF_FAULT_no_arcs := tob_tvalid has no clock-to-output arc from clk
HANDOFF_FAULT_truncated := obe_engine/obe_engine_SS.lib could not be read
HANDOFF_FAULT_sourced := obe_engine/obe_engine_TT.func.sdc sources a file
HANDOFF_FAULT_uncertainty := setup slack of obe_engine func at TT is .* with obe_engine/obe_engine_TT.func.sdc
HANDOFF_FAULT_spef_other_run := setup slack of obe_engine func at SS is .* on obe_engine/obe_engine.spef
HANDOFF_FAULT_period_1ghz := setup slack of obe_engine_1ghz func at SS is .* with obe_engine/obe_engine_1ghz_SS.func.sdc
HANDOFF_FAULT_TIMING_sourced := timing-obe_engine-func-TT
HANDOFF_FAULT_TIMING_uncertainty := timing-obe_engine-func-TT
HANDOFF_FAULT_TIMING_spef_other_run := timing-obe_engine-func-SS
HANDOFF_FAULT_TIMING_period_1ghz := timing-obe_engine_1ghz-func-SS

handoff-check-negative:
	@rm -rf $(HANDOFF_PLANTED)
	@mkdir -p $(HANDOFF_PLANTED)
	tclsh tests/cases/plant_handoff_faults.tcl $(HANDOFF) $(HANDOFF_PLANTED)
	@for fault in $(HANDOFF_FAULTS); do \
	  $(call handoff_step,$(HANDOFF_PLANTED)/$$fault,$(HANDOFF_PLANTED)/$$fault.work,manifest,$(OPENROAD_EXE),1) \
	    > /dev/null 2>&1; \
	done
	@for pair in $(foreach fault,$(HANDOFF_FAULTS),$(fault):$(HANDOFF_FAULT_TIMING_$(fault))); do \
	  fault=$${pair%%:*}; timing=$${pair#*:}; \
	  echo "handoff-check-negative: $$fault$${timing:+, timed in $$timing}"; \
	  if $(MAKE) --no-print-directory HANDOFF=$(HANDOFF_PLANTED)/$$fault HANDOFF_CHECK=$(HANDOFF_PLANTED)/$$fault.work \
	      HANDOFF_TIMING_STEPS="$$timing" handoff-check > $(HANDOFF_PLANTED)/$$fault.log 2>&1; then \
	    echo "handoff-check-negative: the check passed the $$fault fault"; exit 1; \
	  fi; \
	  grep -E '^FAIL|^handoff-check: FAIL' $(HANDOFF_PLANTED)/$$fault.log | sed 's/^/  /'; \
	done
	@$(foreach fault,$(HANDOFF_FAULTS),\
	  grep -q 'FAIL: .*$(HANDOFF_FAULT_$(fault))' $(HANDOFF_PLANTED)/$(fault).log \
	    || { echo "handoff-check-negative: $(fault) failed without '$(HANDOFF_FAULT_$(fault))'"; exit 1; };)
	@echo "handoff-check-negative: every planted fault failed as it must"
