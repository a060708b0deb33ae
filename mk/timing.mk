# Flat timing across the hierarchy, one corner a session

FLAT := $(BUILD)/flat
FLAT_INPUTS := $(PART)/6_final.v $(PART)/5_3_eco.spef $(ENGINE)/6_final.v $(ENGINE)/5_3_eco.spef \
  $(ENGINE_SDC) scripts/flat_timing.tcl $(FLOW_COMMON)

.PHONY: flat-timing
flat-timing: $(FLAT)/flat_SS.rpt $(FLAT)/flat_FF.rpt
	@cat $^
	@for level in obe_partition obe_engine; do \
	  echo "$$level alone:"; grep -E "^(setup|hold) wns" $(BUILD)/$$level/reports/5_3_eco_summary.rpt | sed 's/^/  /'; \
	done

$(FLAT)/flat_%.rpt: $(call sums,$(FLAT_INPUTS))
	@mkdir -p $(FLAT)/logs
	LIB_CORNER=$* REPORTS=$(FLAT) PART_NETLIST=$(PART)/6_final.v ENGINE_NETLIST=$(ENGINE)/6_final.v \
	  PART_SPEF=$(PART)/5_3_eco.spef ENGINE_SPEF=$(ENGINE)/5_3_eco.spef SDC=$(ENGINE_SDC) \
	  $(call pnr_run,scripts/flat_timing.tcl,$(FLAT)/logs/flat_$*.log) > /dev/null \
	  || { tail -n 20 $(FLAT)/logs/flat_$*.log; exit 1; }
