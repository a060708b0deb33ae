# Scan shift and reset X checks

SCAN_DIR ?= $(BUILD)/scan
XCHECK_DIR ?= $(BUILD)/xcheck
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(SCAN_DIR)/cells.v
SCAN_SRAMS := $(wildcard $(TB_DIR)/models/fakeram_*.sv)
SCAN_LEVELS := obe_partition obe_engine

.PHONY: scan-cells scan-chains scan-chains-negative

# Final netlists of each level, the partition inside the engine
SCAN_NETLIST_obe_partition = $(BUILD)/obe_partition/6_final.v
SCAN_NETLIST_obe_engine = $(TOP_LAYOUT)/6_final.v $(BUILD)/obe_partition/6_final.v
SCAN_CHAINS_obe_partition := 3
SCAN_CHAINS_obe_engine := 14
SCAN_MACROS_obe_partition :=
SCAN_MACROS_obe_engine := SCAN_ENGINE
SCAN_STITCH_obe_partition = --stitch-log $(BUILD)/obe_partition/logs/3_1_place_gp.log
TOP_STITCH_LOG ?= $(BUILD)/obe_engine/logs/3_1_place_gp.log
SCAN_STITCH_obe_engine = --stitch-log $(TOP_STITCH_LOG) \
  --inner-stitch-log $(BUILD)/obe_partition/logs/3_1_place_gp.log

# RTL of each level, from its design description
design_files = $(sort $(wildcard $(call design_path,$(shell $(PYTHON) -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))))
XCHECK_RTL_obe_partition = $(call design_files,designs/obe_partition.json)
XCHECK_RTL_obe_engine = $(call design_files,$(BENCH_DESIGN))
XCHECK_MACROS_obe_partition :=
XCHECK_MACROS_obe_engine := XCHECK_ENGINE

# Copy the cell models under every Vt name the netlists use
scan-cells: $(SCAN_CELLS)
$(SCAN_CELLS): scripts/vt_cell_models.py
	@mkdir -p $(@D)
	@test -d "$(CELL_MODEL_DIR)" || { echo "scan: no cell models in $(CELL_MODEL_DIR) (is FLOW_HOME set?)"; exit 1; }
	$(PYTHON) scripts/vt_cell_models.py $(CELL_MODEL_DIR) $@

# Trace every chain of the final netlists, checked against the stitch report
# The tables are traced again on every run, because the netlists are rebuilt outside this file.
scan-chains: $(SCAN_CELLS)
	@for level in $(SCAN_LEVELS); do \
	  case $$level in \
	    obe_partition) netlists="$(SCAN_NETLIST_obe_partition)"; chains=$(SCAN_CHAINS_obe_partition); \
	      stitch="$(SCAN_STITCH_obe_partition)";; \
	    obe_engine) netlists="$(SCAN_NETLIST_obe_engine)"; chains=$(SCAN_CHAINS_obe_engine); \
	      stitch="$(SCAN_STITCH_obe_engine)";; \
	  esac; \
	  for netlist in $$netlists; do \
	    test -f $$netlist || { echo "scan: missing netlist $$netlist"; exit 1; }; \
	  done; \
	  echo "scan: tracing $$level"; \
	  $(PYTHON) scripts/trace_scan_chains.py --top $$level $$(for netlist in $$netlists; do echo --netlist $$netlist; done) \
	    --cells $(SCAN_CELLS) --chains $$chains $$stitch --out $(SCAN_DIR)/$$level.chains || exit 1; \
	done

# Plant faults for the shift check
SCAN_NEGATIVE := $(SCAN_DIR)/negative
scan-chains-negative: scan-chains
	@$(PYTHON) scripts/plant_scan_faults.py $(SCAN_DIR)/obe_partition.chains $(SCAN_NETLIST_obe_partition) $(SCAN_NEGATIVE)
	@if $(PYTHON) scripts/trace_scan_chains.py --top obe_partition --netlist $(SCAN_NEGATIVE)/gate_closed.v \
	    --cells $(SCAN_CELLS) --chains $(SCAN_CHAINS_obe_partition) --out $(SCAN_NEGATIVE)/gate_closed.chains \
	    > $(SCAN_NEGATIVE)/gate_closed_trace.log 2>&1; then \
	  echo "scan-chains-negative: the trace passed a clock gate without scan_en"; exit 1; \
	fi
	@grep FAIL $(SCAN_NEGATIVE)/gate_closed_trace.log

-include tools/xcheck.mk
