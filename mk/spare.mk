# Spare cells and the metal-only ECO on them

# The global placement stage sources the spare script
$(PART)/3_1_place_gp.odb $(ENGINE)/3_1_place_gp.odb: $(call sums,flow/spare_cells.tcl)

.PHONY: spare-eco-test spare-eco-test-negative

# ECO test on a copy of a routed level, judged by the sign-off's frozen check alone
SPARE_ECO_FROM ?= $(PART)/6_final
SPARE_ECO_CHANGE ?= tests/cases/spare_eco_change.txt
SPARE_ECO_BAD_CHANGE ?= tests/cases/spare_eco_added_cell.txt
SPARE_ECO_CONFIG := signoff/obe_partition_spare_eco.toml
SPARE_ECO_ENV = TOP_LAYER=$(PART_TOP_LAYER) SDC=$(PART_SDC) FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES)
SPARE_ECO_STEM := $(notdir $(SPARE_ECO_FROM))

# Copy the level, apply a change and run the frozen check; prints the check's status last
# $(1): folder, $(2): change, $(3): sign-off output
spare_eco = test -f $(SPARE_ECO_FROM).odb || { echo "spare eco: no routed level $(SPARE_ECO_FROM).odb"; exit 1; }; \
  rm -rf $(1) $(3) && mkdir -p $(1)/logs && \
  for ext in odb def v; do cp $(SPARE_ECO_FROM).$$ext $(1)/; done && \
  echo "spare eco: $(2) on a copy of $(SPARE_ECO_FROM) in $(1)" && \
  IN=$(1)/$(SPARE_ECO_STEM) OUT=$(1)/6_1_eco CHANGE=$(2) REPORTS=$(1)/reports $(SPARE_ECO_ENV) \
    $(call pnr_run,flow/eco_spare.tcl,$(1)/logs/6_1_eco.log) > /dev/null \
    || { tail -5 $(1)/logs/6_1_eco.log; echo "spare eco: the ECO stage failed"; exit 1; } && \
  grep "^eco: " $(1)/logs/6_1_eco.log && \
  echo "spare eco: frozen check against $(SPARE_ECO_FROM).def" && \
  { signoff run $(SPARE_ECO_CONFIG) --only frozen -v --out $(3) -D start=$(SPARE_ECO_FROM).def -D eco=$(1) \
      > $(1)/logs/frozen.log 2>&1 || true; } && \
  grep -E "frozen|SIGNOFF|^ +(pass|fail) " $(1)/logs/frozen.log | cut -c1-300; \
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["frozen"]["status"])' \
    $(3)/report.json 2>/dev/null > $(1)/frozen_status || echo missing > $(1)/frozen_status

SPARE_ECO := $(BUILD)/spare_eco
spare-eco-test:
	@$(call spare_eco,$(SPARE_ECO),$(SPARE_ECO_CHANGE),$(BUILD)/signoff-spare-eco)
	@status=$$(cat $(SPARE_ECO)/frozen_status); \
	if [ "$$status" != pass ]; then echo "spare-eco-test: frozen check $$status"; exit 1; fi
	@echo "spare-eco-test: the change kept the base layers, pins and outline"

# A change that adds a cell must fail the frozen check
SPARE_ECO_NEGATIVE := $(BUILD)/spare_eco_negative
spare-eco-test-negative:
	@$(call spare_eco,$(SPARE_ECO_NEGATIVE),$(SPARE_ECO_BAD_CHANGE),$(BUILD)/signoff-spare-eco-negative)
	@status=$$(cat $(SPARE_ECO_NEGATIVE)/frozen_status); \
	if [ "$$status" != fail ]; then echo "spare-eco-test-negative: frozen check $$status, not fail"; exit 1; fi
	@python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["frozen"]["items"]; \
	  failed = [i["name"] for i in items if i["status"] == "fail"]; print("failed items:", *failed); \
	  sys.exit(0 if "base_layers" in failed else 1)' $(BUILD)/signoff-spare-eco-negative/report.json \
	  || { echo "spare-eco-test-negative: base_layers did not fail"; exit 1; }
	@echo "spare-eco-test-negative: the added cell failed the frozen check as it must"
