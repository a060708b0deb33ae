# Flat timing across the hierarchy, one corner a session

# Each level's netlist and extraction come from its sign-off run of the grade, so that flat timing reads the
# wires that the sign-off timed.
FLAT := $(BUILD)/flat$(GRADE_SUFFIX)
FLAT_LEVELS := obe_partition $(notdir $(TOP_LAYOUT))
flat_check = $(if $(filter FF,$(1)),hold,setup)
flat_report = $(call signoff_dir,$(1))/timing/func/$(2)/$(call flat_check,$(2)).rpt
flat_inputs = $(foreach level,$(FLAT_LEVELS),$(call signoff_netlist,$(level)) $(call signoff_spef,$(level),$(1)) \
  $(call flat_report,$(level),$(1))) $(TOP_SDC) scripts/flat_timing.tcl $(FLOW_COMMON)

# Each level's worst end points of the sign-off, setup at SS and hold at FF, are timed again flat and must agree
# with the sign-off to within 1 ps. Port paths are left out, because their budgets count from a level's own mean
# clock arrival, which a flat netlist moves to the mean over both levels; each level's sign-off judges them.
FLAT_SAME_END_PS := SAME_END_PS_obe_partition=1 SAME_END_PS_obe_engine=1

# The sign-off's timer runs flat timing, because the router's own timer reads some of the partition's worst paths
# up to 9.5 ps slower than the sign-off on the same netlist and extraction.
FLAT_TIMER ?= sta

.PHONY: flat-timing
flat-timing: $(FLAT)/flat_SS.rpt $(FLAT)/flat_FF.rpt
	@echo "flat timing at $(GRADE), period $(GRADE_PERIOD_PS) ps"
	@cat $^
	@for level in $(FLAT_LEVELS); do \
	  echo "$$level alone:"; \
	  $(PYTHON_EXE) -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	    print("  setup %.1f ps, hold %.1f ps" % (f["setup_slack_ns"] * 1e3, f["hold_slack_ns"] * 1e3))' \
	    $(BUILD)/signoff/$${level}$(GRADE_SUFFIX)/report.json || exit 1; \
	done

# $(1): corner
define flat_rule
$(FLAT)/flat_$(1).rpt: $(call sums,$(call flat_inputs,$(1)))
	@mkdir -p $(FLAT)/logs
	CORE_PERIOD=$(GRADE_PERIOD_PS) LIB_CORNER=$(1) REPORTS=$(FLAT) $(FLAT_SAME_END_PS) \
	  SIGNOFF_REPORTS="$(foreach level,$(FLAT_LEVELS),$(level) $(call flat_report,$(level),$(1)))" \
	  PART_NETLIST=$(call signoff_netlist,obe_partition) ENGINE_NETLIST=$(call signoff_netlist,$(notdir $(TOP_LAYOUT))) \
	  PART_SPEF=$(call signoff_spef,obe_partition,$(1)) ENGINE_SPEF=$(call signoff_spef,$(notdir $(TOP_LAYOUT)),$(1)) \
	  SDC=$(TOP_SDC) THREADS=$(THREADS) $(FLAT_TIMER) -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/logs/flat_$(1).log 2>&1 \
	  || { rm -f $$@; grep -E '^(FAIL|Error)' $(FLAT)/logs/flat_$(1).log || tail -n 20 $(FLAT)/logs/flat_$(1).log; exit 1; }
	@grep -E '^flat timing at' $(FLAT)/logs/flat_$(1).log
endef
$(foreach corner,SS FF,$(eval $(call flat_rule,$(corner))))

# Setup slack by group of paths, on the global-route estimates of both levels
PATH_GROUPS := $(BUILD)/path_groups
.PHONY: path-groups
path-groups: $(PART)/5_1_grt.odb $(ENGINE)/5_1_grt.odb
	@mkdir -p $(PATH_GROUPS)
	IN=$(PART)/5_1_grt LEVEL=obe_partition SDC=$(PART_SDC) REPORT=$(PATH_GROUPS)/obe_partition.rpt \
	  $(call pnr_run,scripts/path_groups.tcl,$(PATH_GROUPS)/obe_partition.log) > /dev/null
	IN=$(ENGINE)/5_1_grt LEVEL=obe_engine SDC=$(ENGINE_SDC) REPORT=$(PATH_GROUPS)/obe_engine.rpt \
	  LIBS_SS="$(LIBS_SS) $(ABSTRACT)/obe_partition_SS.lib" LIBS_FF="$(LIBS_FF) $(ABSTRACT)/obe_partition_FF.lib" \
	  $(call pnr_run,scripts/path_groups.tcl,$(PATH_GROUPS)/obe_engine.log) > /dev/null
	@sed -n '/^histogram/,/^root gate/p' $(PATH_GROUPS)/obe_partition.rpt $(PATH_GROUPS)/obe_engine.rpt

# A sign-off report whose slacks are 5 ps off must fail the comparison
FLAT_NEGATIVE := $(FLAT)/negative
.PHONY: flat-timing-negative
flat-timing-negative:
	@mkdir -p $(FLAT_NEGATIVE)
	@$(PYTHON_EXE) -c 'import re, sys; print(re.sub(r"^(\s*)(-?\d+\.\d+)(\s+slack)", \
	  lambda m: "%s%.4f%s" % (m.group(1), float(m.group(2)) + 0.005, m.group(3)), open(sys.argv[1]).read(), \
	  flags=re.M), end="")' $(call flat_report,obe_partition,SS) > $(FLAT_NEGATIVE)/setup.rpt
	@if CORE_PERIOD=$(GRADE_PERIOD_PS) LIB_CORNER=SS REPORTS=$(FLAT_NEGATIVE) $(FLAT_SAME_END_PS) \
	    SIGNOFF_REPORTS="obe_partition $(FLAT_NEGATIVE)/setup.rpt" \
	    PART_NETLIST=$(call signoff_netlist,obe_partition) ENGINE_NETLIST=$(call signoff_netlist,$(notdir $(TOP_LAYOUT))) \
	    PART_SPEF=$(call signoff_spef,obe_partition,SS) ENGINE_SPEF=$(call signoff_spef,$(notdir $(TOP_LAYOUT)),SS) \
	    SDC=$(TOP_SDC) THREADS=$(THREADS) $(FLAT_TIMER) -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_NEGATIVE)/flat.log 2>&1; then \
	  echo "flat-timing-negative: the shifted sign-off report passed"; exit 1; fi
	@grep -E '^FAIL' $(FLAT_NEGATIVE)/flat.log | head -n 3
	@grep -q 'from its sign-off, more than' $(FLAT_NEGATIVE)/flat.log \
	  || { echo "flat-timing-negative: failed without a same-end failure"; exit 1; }
	@echo "flat-timing-negative: the shifted report failed as it must"
