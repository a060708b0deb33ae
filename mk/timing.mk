# Flat timing across the hierarchy, one corner a session

FLAT := $(BUILD)/flat
FLAT_INPUTS := $(PART)/6_final.v $(PART)/5_3_eco.spef $(TOP_LAYOUT)/6_final.v $(TOP_SPEF) \
  $(TOP_SDC) scripts/flat_timing.tcl $(FLOW_COMMON)

.PHONY: flat-timing
flat-timing: $(FLAT)/flat_SS.rpt $(FLAT)/flat_FF.rpt
	@cat $^
	@echo "obe_partition alone:"; grep -E "^(setup|hold) wns" $(PART)/reports/5_3_eco_summary.rpt | sed 's/^/  /'
	@echo "obe_engine alone:"; grep -E "^(setup|hold) wns" $(TOP_SUMMARY) | sed 's/^/  /'

$(FLAT)/flat_%.rpt: $(call sums,$(FLAT_INPUTS))
	@mkdir -p $(FLAT)/logs
	LIB_CORNER=$* REPORTS=$(FLAT) PART_NETLIST=$(PART)/6_final.v ENGINE_NETLIST=$(TOP_LAYOUT)/6_final.v \
	  PART_SPEF=$(PART)/5_3_eco.spef ENGINE_SPEF=$(TOP_SPEF) SDC=$(TOP_SDC) \
	  $(call pnr_run,scripts/flat_timing.tcl,$(FLAT)/logs/flat_$*.log) > /dev/null \
	  || { tail -n 20 $(FLAT)/logs/flat_$*.log; exit 1; }
