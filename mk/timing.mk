# Flat timing across the hierarchy, one corner a session

# Each level's netlist and extraction come from its sign-off run of the grade, so that flat timing reads the
# wires that the sign-off timed.
FLAT := $(BUILD)/flat$(GRADE_SUFFIX)
FLAT_LEVELS := obe_partition $(notdir $(TOP_LAYOUT))
flat_inputs = $(foreach level,$(FLAT_LEVELS),$(call signoff_netlist,$(level)) $(call signoff_spef,$(level),$(1))) \
  $(TOP_SDC) scripts/flat_timing.tcl $(FLOW_COMMON)

.PHONY: flat-timing
flat-timing: $(FLAT)/flat_SS.rpt $(FLAT)/flat_FF.rpt
	@echo "flat timing at $(GRADE), period $(GRADE_PERIOD_PS) ps"
	@cat $^
	@for level in $(FLAT_LEVELS); do \
	  echo "$$level alone:"; \
	  $(PYTHON_EXE) -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	    print("  setup %.1f ps, hold %.1f ps" % (f["setup_slack_ns"] * 1e3, f["hold_slack_ns"] * 1e3))' \
	    $(BUILD)/signoff/$$level$(GRADE_SUFFIX)/report.json || exit 1; \
	done

$(FLAT)/flat_%.rpt: $(call sums,$(call flat_inputs,%))
	@mkdir -p $(FLAT)/logs
	CORE_PERIOD=$(GRADE_PERIOD_PS) LIB_CORNER=$* REPORTS=$(FLAT) \
	  PART_NETLIST=$(call signoff_netlist,obe_partition) ENGINE_NETLIST=$(call signoff_netlist,$(notdir $(TOP_LAYOUT))) \
	  PART_SPEF=$(call signoff_spef,obe_partition,$*) ENGINE_SPEF=$(call signoff_spef,$(notdir $(TOP_LAYOUT)),$*) \
	  SDC=$(TOP_SDC) $(call pnr_run,scripts/flat_timing.tcl,$(FLAT)/logs/flat_$*.log) > /dev/null \
	  || { tail -n 20 $(FLAT)/logs/flat_$*.log; exit 1; }
