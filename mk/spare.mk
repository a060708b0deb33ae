# Spare cells and the metal-only ECO on them

# The global placement stage sources the spare script
$(PART)/3_1_place_gp.odb $(ENGINE)/3_1_place_gp.odb: $(call sums,flow/spare_cells.tcl)

.PHONY: spare-eco-test spare-eco-test-negative spare-eco-test-refused

# ECO tests on copies of the routed levels
# Each level's change in tests/cases/ is timed on its extracted wires, proved equal to a copy of rtl/ with the
# change's patch applied, and judged by the sign-off's frozen check alone.
SPARE_ECO_LEVELS := obe_partition obe_engine
SPARE_ECO := $(BUILD)/spare_eco
SPARE_ECO_NEGATIVE := $(BUILD)/spare_eco_negative
SPARE_ECO_FROM_obe_partition ?= $(PART)/6_final
SPARE_ECO_FROM_obe_engine ?= $(ENGINE)/6_final
SPARE_ECO_ENV_obe_partition = TOP_LAYER=$(PART_TOP_LAYER) SDC=$(PART_SDC)
SPARE_ECO_ENV_obe_engine = TOP_LAYER=$(ENGINE_TOP_LAYER) SDC=$(ENGINE_SDC) EXTRA_LEFS=$(ABSTRACT)/obe_partition.lef \
  LIBS_SS="$(LIBS_SS) $(ABSTRACT)/obe_partition_SS.lib" LIBS_FF="$(LIBS_FF) $(ABSTRACT)/obe_partition_FF.lib"
SPARE_ECO_ENV = FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES)

# Lowest setup and hold slack that a changed level may keep, in ps
SPARE_ECO_MIN_SLACK ?= 0

# RTL patch of each level's change; an empty one proves the changed netlist against rtl/ as it is
SPARE_ECO_PATCH_obe_partition ?= tests/cases/spare_eco_obe_partition.patch
SPARE_ECO_PATCH_obe_engine ?= tests/cases/spare_eco_obe_engine.patch

# Copy a level and apply a change to it
# $(1): level, $(2): change, $(3): folder
spare_eco_stage = from=$(SPARE_ECO_FROM_$(1)); \
  test -f $$from.odb || { echo "spare eco: no routed level $$from.odb"; exit 1; }; \
  rm -rf $(3) && mkdir -p $(3)/logs && \
  for ext in odb def v; do cp $$from.$$ext $(3)/; done && \
  echo "spare eco: $(2) on a copy of $$from in $(3)" && \
  IN=$(3)/$$(basename $$from) OUT=$(3)/6_1_eco CHANGE=$(2) REPORTS=$(3)/reports \
    $(SPARE_ECO_ENV_$(1)) $(SPARE_ECO_ENV) $(call pnr_run,flow/eco_spare.tcl,$(3)/logs/6_1_eco.log) > /dev/null \
    || { grep -E '^(eco|Error)' $(3)/logs/6_1_eco.log | tail -5; echo "spare eco: the ECO stage failed"; exit 1; } && \
  grep "^eco: " $(3)/logs/6_1_eco.log

# Fail when the level's setup or hold slack after the change is missing or below the floor
# $(1): folder
spare_eco_slack = awk -v floor=$(SPARE_ECO_MIN_SLACK) ' \
  /^eco: setup / { setup = $$3; hold = $$9 } \
  END { \
    number = "^-?[0-9]+([.][0-9]+)?$$"; \
    if (setup !~ number || hold !~ number) { print "spare eco: no slack of the changed level in the log"; exit 1 } \
    if (setup + 0 < floor || hold + 0 < floor) { \
      printf "spare eco: slack below %s ps: setup %s ps (SS), hold %s ps (FF)\n", floor, setup, hold; exit 1 } \
    printf "spare eco: setup %s ps (SS), hold %s ps (FF), none below %s ps\n", setup, hold, floor }' \
  $(1)/logs/6_1_eco.log

# Run the frozen check on a changed level and write its status
# $(1): level, $(2): folder
spare_eco_frozen = echo "spare eco: frozen check of $(2) against $(SPARE_ECO_FROM_$(1)).def" && \
  { signoff run signoff/$(1)_spare_eco.toml --only frozen -v --out $(2)/signoff \
      -D start=$(SPARE_ECO_FROM_$(1)).def -D eco=$(2) > $(2)/logs/frozen.log 2>&1 || true; } && \
  grep -E "frozen|SIGNOFF|^ +(pass|fail) " $(2)/logs/frozen.log | cut -c1-300; \
  python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["frozen"]; \
    print(check["status"], check["figures"]["nets_rerouted"]["value"])' \
    $(2)/signoff/report.json 2>/dev/null > $(2)/frozen_status || echo missing > $(2)/frozen_status

spare-eco-test: $(addprefix spare-eco-test-,$(SPARE_ECO_LEVELS))
	@echo "spare-eco-test: $(SPARE_ECO_LEVELS) passed"

$(addprefix spare-eco-test-,$(SPARE_ECO_LEVELS)): spare-eco-test-%:
	@$(call spare_eco_stage,$*,tests/cases/spare_eco_$*.txt,$(SPARE_ECO)/$*)
	@$(call spare_eco_slack,$(SPARE_ECO)/$*)
	@mkdir -p $(SPARE_ECO)/$*/source && cp -r rtl $(SPARE_ECO)/$*/source/
	@$(if $(SPARE_ECO_PATCH_$*),patch -s -p1 -d $(SPARE_ECO)/$*/source < $(SPARE_ECO_PATCH_$*) && \
	  echo "spare eco: $(SPARE_ECO_PATCH_$*) applied to $(SPARE_ECO)/$*/source/rtl",\
	  echo "spare eco: no RTL patch, $(SPARE_ECO)/$*/source/rtl is rtl/ as it is")
	@$(call equiv_job,$*,$(SPARE_ECO)/$*/6_1_eco.v,$(patsubst rtl/%,$(SPARE_ECO)/$*/source/rtl/%,$(call level_rtl,$*)),$(SPARE_ECO)/$*/equiv,1,$(BUILD)/$*/stages)
	@$(call spare_eco_frozen,$*,$(SPARE_ECO)/$*)
	@read status rerouted < $(SPARE_ECO)/$*/frozen_status; \
	if [ "$$status" != pass ]; then echo "spare-eco-test-$*: frozen check $$status"; exit 1; fi; \
	echo "spare-eco-test-$*: the change kept the base layers, pins and outline ($$rerouted nets routed again)," \
	  "met timing and equals the patched RTL"

# A change that adds a cell must fail the frozen check on the base layers
spare-eco-test-negative: $(addprefix spare-eco-test-negative-,$(SPARE_ECO_LEVELS)) spare-eco-test-refused
	@echo "spare-eco-test-negative: every bad change failed as it must"

$(addprefix spare-eco-test-negative-,$(SPARE_ECO_LEVELS)): spare-eco-test-negative-%:
	@$(call spare_eco_stage,$*,tests/cases/spare_eco_$*_added_cell.txt,$(SPARE_ECO_NEGATIVE)/$*)
	@$(call spare_eco_frozen,$*,$(SPARE_ECO_NEGATIVE)/$*)
	@read status rerouted < $(SPARE_ECO_NEGATIVE)/$*/frozen_status; \
	if [ "$$status" != fail ]; then echo "spare-eco-test-negative-$*: frozen check $$status, not fail"; exit 1; fi
	@python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["frozen"]["items"]; \
	  failed = [i["name"] for i in items if i["status"] == "fail"]; print("failed items:", *failed); \
	  sys.exit(0 if "base_layers" in failed else 1)' $(SPARE_ECO_NEGATIVE)/$*/signoff/report.json \
	  || { echo "spare-eco-test-negative-$*: base_layers did not fail"; exit 1; }
	@echo "spare-eco-test-negative-$*: the added cell failed the frozen check as it must"

# The stage must refuse a used spare flop left on its tie and a flop clocked from a data net
SPARE_ECO_REFUSED := unclocked_flop:'spare_2_flop is used with CLK still on its tie' \
  clock_on_data:'spare_2_flop/CLK is a clock pin, and [^ ]+ clocks no cell'
spare-eco-test-refused:
	@for case in $(SPARE_ECO_REFUSED); do \
	  name=$${case%%:*}; message=$${case#*:}; folder=$(SPARE_ECO_NEGATIVE)/refused_$$name; \
	  if ( $(call spare_eco_stage,obe_engine,tests/cases/spare_eco_obe_engine_$$name.txt,$$folder) ) > /dev/null; then \
	    echo "spare-eco-test-refused: the stage took tests/cases/spare_eco_obe_engine_$$name.txt"; exit 1; fi; \
	  grep -E "^Error: .*$$message" $$folder/logs/6_1_eco.log \
	    || { echo "spare-eco-test-refused: $$name failed for another reason"; exit 1; }; \
	done
	@echo "spare-eco-test-refused: the stage refused both bad flops"
