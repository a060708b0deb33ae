# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CHECK_THREADS := 1
HANDOFF_CHECK_TIMEOUT := 600

.PHONY: handoff handoff-manifest handoff-check handoff-check-negative
handoff: $(PART)/6_final.gds $(ABSTRACT)/obe_partition.lef $(ENGINE)/6_final.gds $(ENGINE)/abstract/obe_engine.lef
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/obe_partition $(HANDOFF)/obe_engine
	cp $(PART)/6_final.gds $(HANDOFF)/obe_partition/obe_partition.gds
	cp $(PART)/6_final.v $(HANDOFF)/obe_partition/obe_partition.v
	cp $(PART)/5_3_eco.spef $(HANDOFF)/obe_partition/obe_partition.spef
	cp $(ABSTRACT)/obe_partition.lef $(HANDOFF)/obe_partition/
	for corner in $(HANDOFF_CORNERS); do cp $(ABSTRACT)/obe_partition_$$corner.lib $(HANDOFF)/obe_partition/; done
	cp constraints/obe_partition.func.sdc constraints/obe_partition.shift.sdc $(HANDOFF)/obe_partition/
	cp $(ENGINE)/6_final.gds $(HANDOFF)/obe_engine/obe_engine.gds
	cp $(ENGINE)/6_final.v $(HANDOFF)/obe_engine/obe_engine.v
	cp $(ENGINE)/5_3_eco.spef $(HANDOFF)/obe_engine/obe_engine.spef
	cp $(ENGINE)/abstract/obe_engine.lef $(HANDOFF)/obe_engine/
	for corner in $(HANDOFF_CORNERS); do cp $(ENGINE)/abstract/obe_engine_$$corner.lib $(HANDOFF)/obe_engine/; done
	cp constraints/obe_engine.func.sdc constraints/obe_engine.shift.sdc $(HANDOFF)/obe_engine/
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@$(call handoff_step,$(HANDOFF),$(HANDOFF_CHECK),manifest)
	@cat $(HANDOFF)/MANIFEST

# One step of the check script in a fresh session
# $(1): views folder, $(2): work folder, $(3): step
handoff_step = HANDOFF=$(1) WORK=$(2) STEP=$(3) timeout $(HANDOFF_CHECK_TIMEOUT) \
  $(OPENROAD_EXE) -no_splash -no_init -exit -threads $(HANDOFF_CHECK_THREADS) scripts/handoff_check.tcl

# List the views: file, view, level, corner, bytes and sha256
handoff-manifest:
	@$(call handoff_step,$(HANDOFF),$(HANDOFF_CHECK),manifest)

# Views, pins, arcs and clock insertion of the hand-off, one fresh session a corner
# A step passes only if it exits 0, prints its PASS line and the tool printed no warning or error, so a view that
# the tool read only in part fails. A step that crashes or runs out of time has no PASS line.
# $(1): views folder, $(2): work folder
define handoff_check
	@rm -rf $(2)
	@mkdir -p $(2)
	@failed=; \
	for step in views $(HANDOFF_CORNERS); do \
	  $(call handoff_step,$(1),$(2),$$step) > $(2)/$$step.log 2>&1; status=$$?; \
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
	echo "handoff-check: PASS, views of both levels at $(HANDOFF_CORNERS): $(1)"
endef

handoff-check:
	$(call handoff_check,$(HANDOFF),$(HANDOFF_CHECK))

# Planted faults: the check must fail on each, with its own message
# The planted folders link to the real views and copy only the ones they change. A folder whose views are all present
# gets a fresh MANIFEST, so that its planted fault is the only difference.
HANDOFF_PLANTED := $(HANDOFF_CHECK)/planted
HANDOFF_FAULTS := lef_pin missing_corner no_arcs truncated
HANDOFF_FAULT_lef_pin := obe_engine pin ring_in_valid is missing from the LEF
HANDOFF_FAULT_missing_corner := obe_partition/obe_partition_FF.lib is missing
HANDOFF_FAULT_no_arcs := tob_tvalid has no clock-to-output arc from clk
HANDOFF_FAULT_truncated := obe_engine/obe_engine_SS.lib could not be read

handoff-check-negative:
	@rm -rf $(HANDOFF_PLANTED)
	@mkdir -p $(HANDOFF_PLANTED)
	tclsh tests/cases/plant_handoff_faults.tcl $(HANDOFF) $(HANDOFF_PLANTED)
	@for fault in $(HANDOFF_FAULTS); do \
	  $(call handoff_step,$(HANDOFF_PLANTED)/$$fault,$(HANDOFF_PLANTED)/$$fault.work,manifest) > /dev/null 2>&1; \
	done
	@for fault in $(HANDOFF_FAULTS); do \
	  echo "handoff-check-negative: $$fault"; \
	  if $(MAKE) --no-print-directory HANDOFF=$(HANDOFF_PLANTED)/$$fault HANDOFF_CHECK=$(HANDOFF_PLANTED)/$$fault.work \
	      handoff-check > $(HANDOFF_PLANTED)/$$fault.log 2>&1; then \
	    echo "handoff-check-negative: the check passed the $$fault fault"; exit 1; \
	  fi; \
	  grep -E '^FAIL|^handoff-check: FAIL' $(HANDOFF_PLANTED)/$$fault.log | sed 's/^/  /'; \
	done
	@$(foreach fault,$(HANDOFF_FAULTS),\
	  grep -q 'FAIL: .*$(HANDOFF_FAULT_$(fault))' $(HANDOFF_PLANTED)/$(fault).log \
	    || { echo "handoff-check-negative: $(fault) failed without '$(HANDOFF_FAULT_$(fault))'"; exit 1; };)
	@echo "handoff-check-negative: every planted fault failed as it must"
