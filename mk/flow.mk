# Floorplan and placement flow

include flow/config.mk
include tools/pnr.mk

BUILD ?= build
STAMPS := $(BUILD)/stamps

.PHONY: place floorplan-obe_partition place-obe_partition abstract-obe_partition \
  floorplan-obe_engine place-obe_engine images ci-place check-floorplan \
  check-floorplan-negative check-floorplan-engine flow-force

# Content stamps: a stamp is rewritten only when the file's content changes
$(STAMPS)/%.sum: % flow-force
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
flow-force: ;
sums = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

FLOW_COMMON := flow/config.mk flow/load.tcl tools/pnr.mk

place: place-obe_partition place-obe_engine

# Partition
PART := $(BUILD)/obe_partition
PART_NETLIST ?= $(PART)/1_synth.v
PART_SDC ?= constraints/obe_partition.func.sdc
PART_MODE_SDCS ?= constraints/obe_partition.func.sdc constraints/obe_partition.shift.sdc
PART_ENV = TOP_LAYER=$(PART_TOP_LAYER) DENSITY=$(PLACE_DENSITY) SDC=$(PART_SDC) \
  SCAN_CHAINS="$(PART_SCAN_CHAINS)" SCAN_START_EAST=1 SCAN_EN_BUFFER=$(PORT_BUFFER) \
  REPORTS=$(PART)/reports

floorplan-obe_partition: $(PART)/2_floorplan.odb
place-obe_partition: $(PART)/3_place.odb
abstract-obe_partition: $(PART)/abstract/obe_partition.lef

$(PART)/2_floorplan.odb: $(call sums,$(PART_NETLIST) flow/floorplan_partition.tcl $(FLOW_COMMON))
	@mkdir -p $(PART)/logs
	NETLIST=$(PART_NETLIST) OUT=$(basename $@) \
	  $(call pnr_run,flow/floorplan_partition.tcl,$(PART)/logs/2_floorplan.log)

$(PART)/2_scan.odb: $(call sums,$(PART)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON))
	IN=$(PART)/2_floorplan OUT=$(basename $@) \
	  $(call pnr_run,flow/scan_swap.tcl,$(PART)/logs/2_scan.log)

$(PART)/3_1_place_gp.odb: $(call sums,$(PART)/2_scan.odb $(PART_SDC) flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON))
	IN=$(PART)/2_scan OUT=$(basename $@) $(PART_ENV) \
	  $(call pnr_run,flow/global_place.tcl,$(PART)/logs/3_1_place_gp.log)

$(PART)/3_place.odb: $(call sums,$(PART)/3_1_place_gp.odb $(PART_SDC) flow/detail_place.tcl $(FLOW_COMMON))
	IN=$(PART)/3_1_place_gp OUT=$(basename $@) $(PART_ENV) \
	  $(call pnr_run,flow/detail_place.tcl,$(PART)/logs/3_place.log)

# Partition abstract, one corner a session, from constraints without driving cells
# The routed partition with its extracted wires is the source; PART_ABSTRACT_SOURCE=$(PART)/3_place with an empty
# PART_ABSTRACT_SPEF gives an early view from the placement, with ideal clocks.
PART_ABSTRACT_SOURCE ?= $(PART)/6_final
PART_ABSTRACT_SPEF ?= $(PART)/5_3_eco.spef
ABSTRACT := $(PART)/abstract

$(ABSTRACT)/obe_partition.lef: $(call sums,$(PART_ABSTRACT_SOURCE).odb $(PART_ABSTRACT_SPEF) $(PART_SDC) flow/abstract.tcl $(FLOW_COMMON))
	@mkdir -p $(@D) $(PART)/logs
	for corner in SS TT FF; do \
	  lef=; if [ $$corner = SS ]; then lef=$@; fi; \
	  IN=$(PART_ABSTRACT_SOURCE) SPEF=$(PART_ABSTRACT_SPEF) SDC=$(PART_SDC) NO_DRIVING_CELLS=1 LIB_CORNER=$$corner LIBRARY=obe_partition \
	    LIBERTY=$(ABSTRACT)/obe_partition_$$corner.lib LEF=$$lef \
	    $(call pnr_run,flow/abstract.tcl,$(PART)/logs/abstract_$$corner.log) || exit 1; \
	done

$(ABSTRACT)/obe_partition_SS.lib $(ABSTRACT)/obe_partition_TT.lib $(ABSTRACT)/obe_partition_FF.lib: $(ABSTRACT)/obe_partition.lef ;

# Engine
ENGINE := $(BUILD)/obe_engine
ENGINE_NETLIST ?= $(ENGINE)/1_synth.v
ENGINE_SDC ?= constraints/obe_engine.func.sdc
ENGINE_VIEWS = EXTRA_LEFS=$(ABSTRACT)/obe_partition.lef EXTRA_LIBS=$(ABSTRACT)/obe_partition_SS.lib
ENGINE_ENV = TOP_LAYER=$(ENGINE_TOP_LAYER) DENSITY=$(PLACE_DENSITY_ENGINE) SDC=$(ENGINE_SDC) \
  SCAN_CHAINS="$(ENGINE_SCAN_CHAINS)" SCAN_START_EAST=0 SCAN_EN_BUFFER=$(PORT_BUFFER) \
  REPORTS=$(ENGINE)/reports $(ENGINE_VIEWS)

floorplan-obe_engine: $(ENGINE)/2_floorplan.odb
place-obe_engine: $(ENGINE)/3_place.odb

ENGINE_VIEW_FILES := $(ABSTRACT)/obe_partition.lef $(ABSTRACT)/obe_partition_SS.lib

$(ENGINE)/2_floorplan.odb: $(call sums,$(ENGINE_NETLIST) $(ENGINE_VIEW_FILES) flow/floorplan_engine.tcl $(FLOW_COMMON))
	@mkdir -p $(ENGINE)/logs
	NETLIST=$(ENGINE_NETLIST) OUT=$(basename $@) $(ENGINE_VIEWS) \
	  $(call pnr_run,flow/floorplan_engine.tcl,$(ENGINE)/logs/2_floorplan.log)

$(ENGINE)/2_scan.odb: $(call sums,$(ENGINE)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON))
	IN=$(ENGINE)/2_floorplan OUT=$(basename $@) $(ENGINE_VIEWS) \
	  $(call pnr_run,flow/scan_swap.tcl,$(ENGINE)/logs/2_scan.log)

$(ENGINE)/3_1_place_gp.odb: $(call sums,$(ENGINE)/2_scan.odb $(ENGINE_SDC) $(ENGINE_VIEW_FILES) flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON))
	IN=$(ENGINE)/2_scan OUT=$(basename $@) $(ENGINE_ENV) \
	  $(call pnr_run,flow/global_place.tcl,$(ENGINE)/logs/3_1_place_gp.log)

$(ENGINE)/3_place.odb: $(call sums,$(ENGINE)/3_1_place_gp.odb $(ENGINE_SDC) $(ENGINE_VIEW_FILES) flow/detail_place.tcl $(FLOW_COMMON))
	IN=$(ENGINE)/3_1_place_gp OUT=$(basename $@) $(ENGINE_ENV) \
	  $(call pnr_run,flow/detail_place.tcl,$(ENGINE)/logs/3_place.log)

# Pictures of the routed levels, in microns per pixel; coarser than a cell, so density is shaded instead
PART_IMAGE_RESOLUTION ?= 0.34
ENGINE_IMAGE_RESOLUTION ?= 0.7
images: doc/images/obe_partition.png doc/images/obe_engine.png

doc/images/obe_partition.png: $(call sums,$(PART)/6_final.def flow/image.tcl)
	@mkdir -p $(@D)
	DEF=$(PART)/6_final.def IMAGE=$(abspath $@) IMAGE_RESOLUTION=$(PART_IMAGE_RESOLUTION) IMAGE_LAYERS="M6" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_splash -exit -log $(PART)/logs/image.log flow/image.tcl

doc/images/obe_engine.png: $(call sums,$(ENGINE)/6_final.def flow/image.tcl)
	@mkdir -p $(@D)
	DEF=$(ENGINE)/6_final.def IMAGE=$(abspath $@) IMAGE_RESOLUTION=$(ENGINE_IMAGE_RESOLUTION) IMAGE_LAYERS="M7 M9" \
	  EXTRA_LEFS=$(ABSTRACT)/obe_partition.lef \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_splash -exit -log $(ENGINE)/logs/image.log flow/image.tcl

# Partition through global placement, held to its constraints, macros and supplies
ci-place: $(PART)/3_1_place_gp.odb
	@for sdc in $(PART_MODE_SDCS); do \
	  echo "ci-place: checks with $$sdc"; \
	  IN=$(PART)/3_1_place_gp SDC=$$sdc \
	    $(call pnr_run,flow/ci_checks.tcl,$(PART)/logs/ci_checks_$$(basename $$sdc .sdc).log) || exit 1; \
	done

# Floorplan and scan targets
# $(1): level, $(2): stage, $(3): layout
CHECK_FLOORPLAN = LEVEL=$(1) STAGE=$(2) DEF=$(3) $(OPENROAD_EXE) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(PART)/3_1_place_gp.odb
	SCAN_CHAINS="$(PART_SCAN_CHAINS)" $(call CHECK_FLOORPLAN,obe_partition,floorplan,$(PART)/2_scan.def)
	SCAN_CHAINS="$(PART_SCAN_CHAINS)" $(call CHECK_FLOORPLAN,obe_partition,global,$(PART)/3_1_place_gp.def)

check-floorplan-engine: $(ENGINE)/3_place.odb
	EXTRA_LEFS=$(ABSTRACT)/obe_partition.lef SCAN_CHAINS="$(ENGINE_SCAN_CHAINS)" \
	  $(call CHECK_FLOORPLAN,obe_engine,placed,$(ENGINE)/3_place.def)

NEGATIVE := $(BUILD)/place/negative
check-floorplan-negative: $(PART)/3_1_place_gp.odb
	@mkdir -p $(NEGATIVE)
	IN=$(PART)/3_1_place_gp.def OUT=$(NEGATIVE)/broken.def \
	  $(OPENROAD_EXE) -no_splash -exit tests/cases/break_floorplan.tcl > $(NEGATIVE)/break.log 2>&1
	@if SCAN_CHAINS="$(PART_SCAN_CHAINS)" \
	    $(call CHECK_FLOORPLAN,obe_partition,global,$(NEGATIVE)/broken.def) \
	    > $(NEGATIVE)/check.log 2>&1; then \
	  echo "check-floorplan-negative: the broken floorplan passed"; exit 1; \
	fi
	@grep -E "^FAIL" $(NEGATIVE)/check.log
	@for fault in "orientation" "east edge" "first stage"; do \
	  grep -q "^FAIL: .*$$fault" $(NEGATIVE)/check.log \
	    || { echo "check-floorplan-negative: no failure for $$fault"; exit 1; }; \
	done
	@echo "check-floorplan-negative: the broken floorplan failed as it must"

# The partition checks must fail on a placement and constraints with planted faults
.PHONY: ci-place-negative
ci-place-negative: $(PART)/3_1_place_gp.odb
	@mkdir -p $(NEGATIVE)
	IN=$(PART)/3_1_place_gp OUT=$(NEGATIVE)/broken_place \
	  $(call pnr_run,tests/cases/break_placement.tcl,$(NEGATIVE)/break_placement.log) > /dev/null
	@if IN=$(NEGATIVE)/broken_place SDC=tests/cases/unmatched.sdc GOOD_SDC=$(PART_SDC) \
	    $(call pnr_run,flow/ci_checks.tcl,$(NEGATIVE)/ci_checks.log) > /dev/null 2>&1; then \
	  echo "ci-place-negative: the broken placement passed"; exit 1; \
	fi
	@grep -E "^FAIL" $(NEGATIVE)/ci_checks.log
	@for fault in "match nothing" "unconstrained endpoints" "overlap" "not on a supply net"; do \
	  grep -q "^FAIL: .*$$fault" $(NEGATIVE)/ci_checks.log || { echo "ci-place-negative: no failure for $$fault"; exit 1; }; \
	done
	@echo "ci-place-negative: every planted fault failed"
