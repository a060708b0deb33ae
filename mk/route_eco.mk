# Release 1.1 top: the engine number ECO on the released top's routed database

ECO_ENGINE := $(BUILD)/obe_engine_eco
ECO_ENGINE_SDC := constraints/obe_engine_eco.func.sdc
ECO_ENGINE_SDCS := $(ECO_ENGINE_SDC) constraints/obe_engine.func.sdc
ECO_ENGINE_STAGES := $(addprefix $(ECO_ENGINE)/,5_eco.odb 6_final.odb)
$(ECO_ENGINE_STAGES): THREADS = $(ROUTE_THREADS)

ECO_ENGINE_ENV = TOP_LAYER=$(ENGINE_TOP_LAYER) SDC=$(ECO_ENGINE_SDC) SCAN_CONTROLS_FREE=1 \
  LIBS_SS="$(LIBS_SS) $(ABSTRACT)/obe_partition_SS.lib" LIBS_FF="$(LIBS_FF) $(ABSTRACT)/obe_partition_FF.lib" \
  REPORTS=$(ECO_ENGINE)/reports PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SETUP_TARGET=20 \
  FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES)

.PHONY: eco-obe_engine final-obe_engine_eco abstract-obe_engine_eco
eco-obe_engine: $(ECO_ENGINE)/5_eco.odb
final-obe_engine_eco: $(ECO_ENGINE)/6_final.gds

# Patch the routed top: new ports, cells and side registers placed beside their nets, touched nets routed again
$(ECO_ENGINE)/5_eco.odb: $(call sums,$(ENGINE)/6_final.odb $(ENGINE)/5_3_eco.spef $(ENGINE)/logs/3_1_place_gp.log $(ECO_ENGINE_SDCS) flow/eco_engine.tcl $(ENGINE_ROUTE_COMMON))
	@mkdir -p $(ECO_ENGINE)/logs
	IN=$(ENGINE)/6_final SPEF=$(ENGINE)/5_3_eco.spef OUT=$(basename $@) STITCH_LOG=$(ENGINE)/logs/3_1_place_gp.log $(ECO_ENGINE_ENV) \
	  $(call pnr_run,flow/eco_engine.tcl,$(ECO_ENGINE)/logs/5_eco.log)

$(ECO_ENGINE)/5_eco.spef: $(ECO_ENGINE)/5_eco.odb ;

# Final checks and views; the wires are those of the ECO, so its extraction stands
$(ECO_ENGINE)/6_final.odb: $(call sums,$(ECO_ENGINE)/5_eco.odb $(ECO_ENGINE_SDCS) flow/finish.tcl $(ENGINE_ROUTE_COMMON))
	IN=$(ECO_ENGINE)/5_eco OUT=$(basename $@) $(ECO_ENGINE_ENV) \
	  $(call pnr_run,flow/finish.tcl,$(ECO_ENGINE)/logs/6_final.log)
	cp $(ECO_ENGINE)/5_eco.spef $(ECO_ENGINE)/6_final.spef

$(ECO_ENGINE)/6_final.def $(ECO_ENGINE)/6_final.v $(ECO_ENGINE)/6_final.spef: $(ECO_ENGINE)/6_final.odb ;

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

# Picture of release 1.1's top
.PHONY: images-eco
images-eco: doc/images/obe_engine_eco.png

doc/images/obe_engine_eco.png: $(call sums,$(ECO_ENGINE)/6_final.def flow/image.tcl)
	@mkdir -p $(@D)
	DEF=$(ECO_ENGINE)/6_final.def IMAGE=$(abspath $@) IMAGE_RESOLUTION=$(ENGINE_IMAGE_RESOLUTION) IMAGE_LAYERS="M7 M9" \
	  EXTRA_LEFS=$(ABSTRACT)/obe_partition.lef \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_splash -exit -log $(ECO_ENGINE)/logs/image.log flow/image.tcl
