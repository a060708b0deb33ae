# Release 1.4 engine: the top-of-book engine tag, a metal-only ECO on release 1.3's routed engine

ECO_ENGINE := $(BUILD)/obe_engine_eco
ECO_CHANGE ?= eco/obe_engine_tob_tag.txt
ECO_ENGINE_SDC := $(ENGINE_SDC)
ECO_ENGINE_SDCS := $(ENGINE_SDC)
ECO_ENGINE_STAGES := $(addprefix $(ECO_ENGINE)/,6_1_eco.odb 6_final.odb)
$(ECO_ENGINE_STAGES): THREADS := $(ROUTE_THREADS)

ECO_ENGINE_ENV = TOP_LAYER=$(ENGINE_TOP_LAYER) SDC=$(ECO_ENGINE_SDC) EXTRA_LEFS=$(ABSTRACT)/obe_partition.lef \
  LIBS_SS="$(LIBS_SS) $(ABSTRACT)/obe_partition_SS.lib" LIBS_FF="$(LIBS_FF) $(ABSTRACT)/obe_partition_FF.lib" \
  FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES)

# Port buffers that the change takes off their tie, each with the port it drives
ECO_PORT_BUFFERS := _21759_=tob_tdata[107] _21760_=tob_tdata[108] _21761_=tob_tdata[109] _21762_=tob_tdata[110]

.PHONY: eco-obe_engine final-obe_engine_eco abstract-obe_engine_eco eco-start-check-negative
eco-obe_engine: $(ECO_ENGINE)/6_1_eco.odb
final-obe_engine_eco: $(ECO_ENGINE)/6_final.gds

# Wire the spares of the change on the routed engine and route only the touched nets
$(ECO_ENGINE)/6_1_eco.odb: $(call sums,$(ENGINE)/6_final.odb $(ENGINE)/6_final.def $(ENGINE)/6_final.v $(ECO_CHANGE) \
    $(ECO_ENGINE_SDCS) flow/eco_spare.tcl scripts/check_eco_start.py $(ENGINE_ROUTE_COMMON))
	@mkdir -p $(ECO_ENGINE)/logs
	$(PYTHON) scripts/check_eco_start.py $(ENGINE)/6_final.v $(ECO_PORT_BUFFERS)
	IN=$(ENGINE)/6_final OUT=$(basename $@) CHANGE=$(ECO_CHANGE) REPORTS=$(ECO_ENGINE)/reports $(ECO_ENGINE_ENV) \
	  $(call pnr_run,flow/eco_spare.tcl,$(ECO_ENGINE)/logs/6_1_eco.log) > /dev/null \
	  || { grep -E '^(eco|Error)' $(ECO_ENGINE)/logs/6_1_eco.log | tail -5; echo "eco: the ECO stage failed"; exit 1; }
	@grep "^eco: " $(ECO_ENGINE)/logs/6_1_eco.log

# The ECO's own netlist no longer has those buffers on their tie, so the check must fail on it
eco-start-check-negative: $(ECO_ENGINE)/6_final.v
	@if $(PYTHON) scripts/check_eco_start.py $(ECO_ENGINE)/6_final.v $(ECO_PORT_BUFFERS); then \
	  echo "eco-start-check-negative: the check passed the ECO's netlist"; exit 1; fi
	@echo "eco-start-check-negative: the check failed the ECO's netlist, as it must"

$(ECO_ENGINE)/6_1_eco.def $(ECO_ENGINE)/6_1_eco.v $(ECO_ENGINE)/6_1_eco.spef: $(ECO_ENGINE)/6_1_eco.odb ;

# Final checks and views; the wires are the ECO's, so its extraction stands
$(ECO_ENGINE)/6_final.odb: $(call sums,$(ECO_ENGINE)/6_1_eco.odb $(ECO_ENGINE_SDCS) flow/finish.tcl $(ENGINE_ROUTE_COMMON))
	IN=$(ECO_ENGINE)/6_1_eco OUT=$(basename $@) $(ENGINE_ROUTE_ENV) SDC=$(ECO_ENGINE_SDC) REPORTS=$(ECO_ENGINE)/reports \
	  $(call pnr_run,flow/finish.tcl,$(ECO_ENGINE)/logs/6_final.log)
	cp $(ECO_ENGINE)/6_1_eco.spef $(ECO_ENGINE)/6_final.spef

$(ECO_ENGINE)/6_final.def $(ECO_ENGINE)/6_final.v $(ECO_ENGINE)/6_final.spef: $(ECO_ENGINE)/6_final.odb ;

# Stream the ECO'd engine with the routed partition's own layout in each of its four places
$(ECO_ENGINE)/6_final.gds: $(call sums,$(ECO_ENGINE)/6_final.def $(PART)/6_final.gds $(ABSTRACT)/obe_partition.lef scripts/merge_gds.py)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_ENGINE)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ABSTRACT)/obe_partition.lef --gds $(GDS_FILES) \
	  --block obe_partition=$(PART)/6_final.gds --allow-empty 'fakeram_.*' \
	  --out $@ > $(ECO_ENGINE)/logs/6_final_gds.log 2>&1 || { tail $(ECO_ENGINE)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(ECO_ENGINE)/logs/6_final_gds.log

# Views for integration, one corner a session, on the partition's view of the same corner
ECO_ENGINE_ABSTRACT := $(ECO_ENGINE)/abstract
ECO_ENGINE_ABSTRACT_INPUTS := $(ECO_ENGINE)/6_final.odb $(ECO_ENGINE)/6_final.spef $(ECO_ENGINE_SDCS) flow/abstract.tcl \
  $(FLOW_COMMON) $(ABSTRACT)/obe_partition_SS.lib $(ABSTRACT)/obe_partition_TT.lib $(ABSTRACT)/obe_partition_FF.lib

abstract-obe_engine_eco: $(ECO_ENGINE_ABSTRACT)/obe_engine.lef

$(ECO_ENGINE_ABSTRACT)/obe_engine.lef: $(call sums,$(ECO_ENGINE_ABSTRACT_INPUTS))
	@mkdir -p $(@D)
	for corner in SS TT FF; do \
	  lef=; if [ $$corner = SS ]; then lef=$@; fi; \
	  IN=$(ECO_ENGINE)/6_final SPEF=$(ECO_ENGINE)/6_final.spef SDC=$(ECO_ENGINE_SDC) NO_DRIVING_CELLS=1 LIB_CORNER=$$corner \
	    LIBRARY=obe_engine EXTRA_LIBS=$(ABSTRACT)/obe_partition_$$corner.lib \
	    LIBERTY=$(ECO_ENGINE_ABSTRACT)/obe_engine_$$corner.lib LEF=$$lef \
	    $(call pnr_run,flow/abstract.tcl,$(ECO_ENGINE)/logs/abstract_$$corner.log) || exit 1; \
	done

$(ECO_ENGINE_ABSTRACT)/obe_engine_SS.lib $(ECO_ENGINE_ABSTRACT)/obe_engine_TT.lib $(ECO_ENGINE_ABSTRACT)/obe_engine_FF.lib: $(ECO_ENGINE_ABSTRACT)/obe_engine.lef ;

# Tag paths at the grade's period, with the lengths and layers of the nets on the used spares
.PHONY: eco-tag-report
eco-tag-report: $(ECO_ENGINE)/6_final.odb
	@mkdir -p $(ECO_ENGINE)/reports
	IN=$(ECO_ENGINE)/6_final CHANGE=$(ECO_CHANGE) CORE_PERIOD=$(GRADE_PERIOD_PS) $(ECO_ENGINE_ENV) \
	  $(call pnr_run,scripts/eco_tag_report.tcl,$(ECO_ENGINE)/logs/tag_$(GRADE).log) > /dev/null \
	  || { grep -E '^(tag|Error)' $(ECO_ENGINE)/logs/tag_$(GRADE).log | tail -5; exit 1; }
	@grep '^tag: ' $(ECO_ENGINE)/logs/tag_$(GRADE).log | tee $(ECO_ENGINE)/reports/tag_$(GRADE).txt
