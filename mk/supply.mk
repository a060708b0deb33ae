# Supply drop of the engine at the bumps of the plan
# The partitions draw the power of their own sign-off run and the top-of-book SRAMs their full-access figure.

IR ?= $(BUILD)/ir$(GRADE_SUFFIX)
IR_LIMIT_PCT := 2.0
IR_SRAM_MW = $(GRADE_SRAM_MW)
IR_SUPPLY_VOLTS := 0.63
IR_BUMP_SIZE ?= 1.6
PART_SIGNOFF_REPORT ?= $(call signoff_report,obe_partition)

.PHONY: ir-engine
ir-engine: $(POWER)/workload.saif
	@mkdir -p $(IR)/logs
	@test -f $(PART_SIGNOFF_REPORT) || { echo "ir: no sign-off report of the partition ($(PART_SIGNOFF_REPORT))"; exit 1; }
	@$(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(PART_SIGNOFF_REPORT) > $(IR)/partition_mw.txt
	$(PYTHON_EXE) scripts/bump_sources.py $(TOP_LAYOUT)/6_final.def --vsrc VDD $(IR_SUPPLY_VOLTS) --size $(IR_BUMP_SIZE) \
	  > $(IR)/VDD.vsrc
	$(PYTHON_EXE) scripts/bump_sources.py $(TOP_LAYOUT)/6_final.def --vsrc VSS 0 --size $(IR_BUMP_SIZE) > $(IR)/VSS.vsrc
	@echo "ir: partitions at $$(cat $(IR)/partition_mw.txt) mW each, from their sign-off run"
	CORE_PERIOD=$(GRADE_PERIOD_PS) IN=$(TOP_LAYOUT)/6_final SDC=$(TOP_SDC) SPEF=$(call signoff_spef,$(notdir $(TOP_LAYOUT)),SS) \
	  SAIF=$(POWER)/workload.saif \
	  EXTRA_LIBS=$(ABSTRACT)/obe_partition_SS.lib LIB_CORNER=SS REPORTS=$(IR) \
	  PARTITION_POWER_MW=$$(cat $(IR)/partition_mw.txt) SRAM_POWER_MW=$(IR_SRAM_MW) SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) \
	  VSRC_VDD=$(IR)/VDD.vsrc VSRC_VSS=$(IR)/VSS.vsrc LIMIT_PCT=$(IR_LIMIT_PCT) \
	  $(call pnr_run,scripts/ir.tcl,$(IR)/logs/ir.log) > /dev/null || { tail -n 20 $(IR)/logs/ir.log; exit 1; }
	@cat $(IR)/ir.rpt
