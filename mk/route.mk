# Clock tree, routing and final views of the partition

.PHONY: cts-obe_partition route-obe_partition final-obe_partition

# Start from the placed partition, or from a kept copy given as ROUTE_FROM=build/route/NAME
ROUTE_FROM ?= $(PART)/3_place
ROUTE_SDC ?= $(PART_SDC)
ROUTE_COMMON := flow/route_common.tcl $(FLOW_COMMON) mk/route.mk

# Each routing stage runs on 6 threads, whatever THREADS says elsewhere
ROUTE_THREADS := 6
ROUTE_STAGES := $(addprefix $(PART)/,4_cts.odb 5_1_grt.odb 5_route.odb 5_3_eco.odb 6_final.odb)
$(ROUTE_STAGES): THREADS := $(ROUTE_THREADS)

# Clock tree
CTS_TREE_HOOK := tools/hooks/cts_tree.tcl
CTS_MAX_SKEW := 40
# Registers on port paths stay within 5% of the period of the layouts
PORT_SPREAD_LIMIT := $(shell expr $(CORE_PERIOD) / 20)

# Repair margins, in ps; the ECO repairs hold on the extracted design up to its target
SETUP_MARGIN := 0
HOLD_MARGIN := 10
ECO_HOLD_TARGET := 10

# Fill and extraction
FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

ROUTE_ENV = TOP_LAYER=$(PART_TOP_LAYER) SDC=$(ROUTE_SDC) SCAN_CONTROLS_FREE=1 \
  REPORTS=$(PART)/reports CTS_TREE_HOOK=$(CTS_TREE_HOOK) CTS_MAX_SKEW=$(CTS_MAX_SKEW) PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES)

cts-obe_partition: $(PART)/4_cts.odb
route-obe_partition: $(PART)/5_route.odb
final-obe_partition: $(PART)/6_final.gds

$(PART)/4_cts.odb: $(call sums,$(ROUTE_FROM).odb $(ROUTE_SDC) flow/cts.tcl $(CTS_TREE_HOOK) $(ROUTE_COMMON))
	@mkdir -p $(PART)/logs
	IN=$(ROUTE_FROM) OUT=$(basename $@) $(ROUTE_ENV) \
	  $(call pnr_run,flow/cts.tcl,$(PART)/logs/4_cts.log)

$(PART)/5_1_grt.odb: $(call sums,$(PART)/4_cts.odb $(ROUTE_SDC) flow/global_route.tcl $(ROUTE_COMMON))
	IN=$(PART)/4_cts OUT=$(basename $@) $(ROUTE_ENV) \
	  $(call pnr_run,flow/global_route.tcl,$(PART)/logs/5_1_grt.log)

$(PART)/5_route.odb: $(call sums,$(PART)/5_1_grt.odb $(ROUTE_SDC) flow/detail_route.tcl $(ROUTE_COMMON))
	IN=$(PART)/5_1_grt OUT=$(basename $@) $(ROUTE_ENV) \
	  $(call pnr_run,flow/detail_route.tcl,$(PART)/logs/5_route.log)

$(PART)/5_3_eco.odb: $(call sums,$(PART)/5_route.odb $(PART)/5_route.spef $(ROUTE_SDC) flow/eco.tcl $(ROUTE_COMMON))
	IN=$(PART)/5_route OUT=$(basename $@) $(ROUTE_ENV) \
	  $(call pnr_run,flow/eco.tcl,$(PART)/logs/5_3_eco.log)

$(PART)/6_final.odb: $(call sums,$(PART)/5_3_eco.odb $(ROUTE_SDC) flow/finish.tcl $(ROUTE_COMMON))
	IN=$(PART)/5_3_eco OUT=$(basename $@) $(ROUTE_ENV) \
	  $(call pnr_run,flow/finish.tcl,$(PART)/logs/6_final.log)

$(PART)/6_final.def $(PART)/6_final.v: $(PART)/6_final.odb ;
$(PART)/5_route.spef: $(PART)/5_route.odb ;
$(PART)/5_3_eco.spef: $(PART)/5_3_eco.odb ;

# Stream the final DEF with the cells' layouts
# The kit has no layout of the SRAMs, so they stay empty cells.
PYTHON_EXE ?= python3
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART)/6_final.gds: $(call sums,$(PART)/6_final.def scripts/merge_gds.py)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(PART)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty 'fakeram_.*' \
	  --out $@ > $(PART)/logs/6_final_gds.log 2>&1 || { tail $(PART)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(PART)/logs/6_final_gds.log

# Engine: clock tree, routing and final views on the partition's views of each corner
ENGINE_ROUTE_FROM ?= $(ENGINE)/3_place
ENGINE_ROUTE_SDC ?= $(ENGINE_SDC)
ENGINE_ROUTE_STAGES := $(addprefix $(ENGINE)/,4_cts.odb 5_1_grt.odb 5_route.odb 5_3_eco.odb 6_final.odb)
$(ENGINE_ROUTE_STAGES): THREADS := $(ROUTE_THREADS)
ENGINE_ROUTE_VIEWS := $(ABSTRACT)/obe_partition.lef $(ABSTRACT)/obe_partition_SS.lib $(ABSTRACT)/obe_partition_FF.lib

ENGINE_ROUTE_ENV = TOP_LAYER=$(ENGINE_TOP_LAYER) SDC=$(ENGINE_ROUTE_SDC) SCAN_CONTROLS_FREE=1 EXTRA_LEFS=$(ABSTRACT)/obe_partition.lef \
  LIBS_SS="$(LIBS_SS) $(ABSTRACT)/obe_partition_SS.lib" LIBS_FF="$(LIBS_FF) $(ABSTRACT)/obe_partition_FF.lib" \
  REPORTS=$(ENGINE)/reports CTS_TREE_HOOK=$(CTS_TREE_HOOK) CTS_MAX_SKEW=$(CTS_MAX_SKEW) PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES)
ENGINE_ROUTE_COMMON := $(ROUTE_COMMON) $(ENGINE_ROUTE_VIEWS)

.PHONY: cts-obe_engine route-obe_engine final-obe_engine
cts-obe_engine: $(ENGINE)/4_cts.odb
route-obe_engine: $(ENGINE)/5_route.odb
final-obe_engine: $(ENGINE)/6_final.gds

$(ENGINE)/4_cts.odb: $(call sums,$(ENGINE_ROUTE_FROM).odb $(ENGINE_ROUTE_SDC) flow/cts_engine.tcl $(CTS_TREE_HOOK) $(ENGINE_ROUTE_COMMON))
	@mkdir -p $(ENGINE)/logs
	IN=$(ENGINE_ROUTE_FROM) OUT=$(basename $@) $(ENGINE_ROUTE_ENV) \
	  $(call pnr_run,flow/cts_engine.tcl,$(ENGINE)/logs/4_cts.log)

$(ENGINE)/5_1_grt.odb: $(call sums,$(ENGINE)/4_cts.odb $(ENGINE_ROUTE_SDC) flow/global_route.tcl $(ENGINE_ROUTE_COMMON))
	IN=$(ENGINE)/4_cts OUT=$(basename $@) $(ENGINE_ROUTE_ENV) \
	  $(call pnr_run,flow/global_route.tcl,$(ENGINE)/logs/5_1_grt.log)

$(ENGINE)/5_route.odb: $(call sums,$(ENGINE)/5_1_grt.odb $(ENGINE_ROUTE_SDC) flow/detail_route.tcl $(ENGINE_ROUTE_COMMON))
	IN=$(ENGINE)/5_1_grt OUT=$(basename $@) $(ENGINE_ROUTE_ENV) \
	  $(call pnr_run,flow/detail_route.tcl,$(ENGINE)/logs/5_route.log)

$(ENGINE)/5_3_eco.odb: $(call sums,$(ENGINE)/5_route.odb $(ENGINE)/5_route.spef $(ENGINE_ROUTE_SDC) flow/eco.tcl $(ENGINE_ROUTE_COMMON))
	IN=$(ENGINE)/5_route OUT=$(basename $@) $(ENGINE_ROUTE_ENV) \
	  $(call pnr_run,flow/eco.tcl,$(ENGINE)/logs/5_3_eco.log)

$(ENGINE)/6_final.odb: $(call sums,$(ENGINE)/5_3_eco.odb $(ENGINE_ROUTE_SDC) flow/finish.tcl $(ENGINE_ROUTE_COMMON))
	IN=$(ENGINE)/5_3_eco OUT=$(basename $@) $(ENGINE_ROUTE_ENV) \
	  $(call pnr_run,flow/finish.tcl,$(ENGINE)/logs/6_final.log)

$(ENGINE)/6_final.def $(ENGINE)/6_final.v: $(ENGINE)/6_final.odb ;
$(ENGINE)/5_route.spef: $(ENGINE)/5_route.odb ;
$(ENGINE)/5_3_eco.spef: $(ENGINE)/5_3_eco.odb ;

# Stream the engine with the routed partition's own layout in each of its four places
$(ENGINE)/6_final.gds: $(call sums,$(ENGINE)/6_final.def $(PART)/6_final.gds $(ABSTRACT)/obe_partition.lef scripts/merge_gds.py)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ENGINE)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ABSTRACT)/obe_partition.lef --gds $(GDS_FILES) \
	  --block obe_partition=$(PART)/6_final.gds --allow-empty 'fakeram_.*' \
	  --out $@ > $(ENGINE)/logs/6_final_gds.log 2>&1 || { tail $(ENGINE)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(ENGINE)/logs/6_final_gds.log

# Engine abstract for integration, one corner a session, on the partition's view of the same corner
ENGINE_ABSTRACT := $(ENGINE)/abstract
ENGINE_ABSTRACT_INPUTS := $(ENGINE)/6_final.odb $(ENGINE)/5_3_eco.spef $(ENGINE_SDC) flow/abstract.tcl $(FLOW_COMMON) \
  $(ABSTRACT)/obe_partition_SS.lib $(ABSTRACT)/obe_partition_TT.lib $(ABSTRACT)/obe_partition_FF.lib

.PHONY: abstract-obe_engine
abstract-obe_engine: $(ENGINE_ABSTRACT)/obe_engine.lef

$(ENGINE_ABSTRACT)/obe_engine.lef: $(call sums,$(ENGINE_ABSTRACT_INPUTS))
	@mkdir -p $(@D)
	for corner in SS TT FF; do \
	  lef=; if [ $$corner = SS ]; then lef=$@; fi; \
	  IN=$(ENGINE)/6_final SPEF=$(ENGINE)/5_3_eco.spef SDC=$(ENGINE_SDC) NO_DRIVING_CELLS=1 LIB_CORNER=$$corner \
	    LIBRARY=obe_engine EXTRA_LIBS=$(ABSTRACT)/obe_partition_$$corner.lib \
	    LIBERTY=$(ENGINE_ABSTRACT)/obe_engine_$$corner.lib LEF=$$lef \
	    $(call pnr_run,flow/abstract.tcl,$(ENGINE)/logs/abstract_$$corner.log) || exit 1; \
	done

$(ENGINE_ABSTRACT)/obe_engine_SS.lib $(ENGINE_ABSTRACT)/obe_engine_TT.lib $(ENGINE_ABSTRACT)/obe_engine_FF.lib: $(ENGINE_ABSTRACT)/obe_engine.lef ;
