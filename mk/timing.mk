# Flat timing across the hierarchy, one corner a session

# Each level's netlist and extraction come from its sign-off run of the grade, so that flat timing reads the
# wires that the sign-off timed. A top other than release 1.3's engine gets a folder of its own.
FLAT_TOP := $(notdir $(TOP_LAYOUT))
FLAT := $(BUILD)/flat$(patsubst obe_engine%,%,$(FLAT_TOP))$(GRADE_SUFFIX)
FLAT_LEVELS := obe_partition $(FLAT_TOP)
flat_report = $(call signoff_dir,$(1))/timing/func/$(2)/$(3).rpt
flat_reports = $(foreach level,$(FLAT_LEVELS),$(foreach check,setup hold,$(level) $(check) $(call flat_report,$(level),$(1),$(check))))
flat_slacks = $(call signoff_dir,$(FLAT_TOP))/timing/func/$(1)/sta.tsv
flat_inputs = $(foreach level,$(FLAT_LEVELS),$(call signoff_netlist,$(level)) $(call signoff_spef,$(level),$(1))) \
  $(filter %.rpt,$(call flat_reports,$(1))) $(call flat_slacks,$(1)) $(sort $(TOP_SDC) $(ENGINE_SDC)) $(PART_SDC) scripts/flat_timing.tcl \
  $(FLOW_COMMON)

# Each level's worst register end points of the sign-off, setup and hold at both corners, are timed again flat and
# must agree with the sign-off to within 1 ps, and so must each port path of the top that stays clear of the
# partitions' pins. The port budgets count from the register nearest the mean clock arrival at the top's own
# registers, as in the engine's sign-off, which times the partitions by their abstracts. The partition's port paths
# are not compared, since flat they have the top's real drivers and loads in place of the partition's budgets.
FLAT_SAME_END_PS := SAME_END_PS_obe_partition=1 SAME_END_PS_$(FLAT_TOP)=1

# The sign-off's timer runs flat timing, because the router's own timer reads some of the partition's worst paths
# up to 9.5 ps slower than the sign-off on the same netlist and extraction.
FLAT_TIMER ?= sta

# Environment of a flat session, for $(1): corner
flat_env = CORE_PERIOD=$(GRADE_PERIOD_PS) LIB_CORNER=$(1) $(FLAT_SAME_END_PS) SIGNOFF_SLACKS="$(FLAT_TOP) $(call flat_slacks,$(1))" \
  PART_NETLIST=$(call signoff_netlist,obe_partition) ENGINE_NETLIST=$(call signoff_netlist,$(FLAT_TOP)) \
  PART_SPEF=$(call signoff_spef,obe_partition,$(1)) ENGINE_SPEF=$(call signoff_spef,$(FLAT_TOP),$(1)) \
  SDC=$(TOP_SDC) PART_SDC=$(PART_SDC) THREADS=$(THREADS)

.PHONY: flat-timing
flat-timing: $(FLAT)/flat_SS.rpt $(FLAT)/flat_FF.rpt
	@echo "flat timing of $(FLAT_TOP) at $(GRADE), period $(GRADE_PERIOD_PS) ps"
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
	$(call flat_env,$(1)) REPORTS=$(FLAT) SIGNOFF_REPORTS="$(call flat_reports,$(1))" \
	  $(FLAT_TIMER) -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/logs/flat_$(1).log 2>&1 \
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

# Sign-off slacks 5 ps off must fail the comparison: the partition's setup report at SS for its register end points,
# and the top's table at SS for its port paths
FLAT_NEGATIVE := $(FLAT)/negative
.PHONY: flat-timing-negative
flat-timing-negative:
	@mkdir -p $(FLAT_NEGATIVE)
	@$(PYTHON_EXE) -c 'import re, sys; print(re.sub(r"^(\s*)(-?\d+\.\d+)(\s+slack)", \
	  lambda m: "%s%.4f%s" % (m.group(1), float(m.group(2)) + 0.005, m.group(3)), open(sys.argv[1]).read(), \
	  flags=re.M), end="")' $(call flat_report,obe_partition,SS,setup) > $(FLAT_NEGATIVE)/setup.rpt
	@$(PYTHON_EXE) -c 'import re, sys; print(re.sub(r"^(slack(?:\t[^\t\n]*){3}\t)(-?\d+\.\d+)", \
	  lambda m: "%s%.6f" % (m.group(1), float(m.group(2)) + 0.005), open(sys.argv[1]).read(), flags=re.M), end="")' \
	  $(call flat_slacks,SS) > $(FLAT_NEGATIVE)/sta.tsv
	@echo "flat-timing-negative: timing $(FLAT_TOP) at SS against the shifted slacks"
	@if $(call flat_env,SS) REPORTS=$(FLAT_NEGATIVE) SIGNOFF_REPORTS="obe_partition setup $(FLAT_NEGATIVE)/setup.rpt" \
	    SIGNOFF_SLACKS="$(FLAT_TOP) $(FLAT_NEGATIVE)/sta.tsv" \
	    $(FLAT_TIMER) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_NEGATIVE)/flat.log 2>&1; then \
	  echo "flat-timing-negative: the shifted slacks passed"; exit 1; fi
	@grep -m 2 '^FAIL: .* end .* of obe_partition is .* from its sign-off, more than' $(FLAT_NEGATIVE)/flat.log \
	  || { echo "flat-timing-negative: no register end point of the partition failed"; exit 1; }
	@grep -m 2 '^FAIL: .* port path .* of $(FLAT_TOP) is .* from its sign-off, more than' $(FLAT_NEGATIVE)/flat.log \
	  || { echo "flat-timing-negative: no port path of $(FLAT_TOP) failed"; exit 1; }
	@echo "flat-timing-negative: the shifted slacks failed as they must"
