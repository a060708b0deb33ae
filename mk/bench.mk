# Engine testbench and reference model

BENCH_DIR ?= $(BUILD)/bench
BENCH_DESIGN := designs/obe_engine.json
BENCH_JSON = python3 -c 'import glob, json, sys; d = json.load(open("$(BENCH_DESIGN)")); print(eval(sys.argv[1]))'
BENCH_RTL = $(shell $(BENCH_JSON) '" ".join(sorted(f for p in d["files"] for f in glob.glob(p)))')
BENCH_TB = $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_TOP = $(shell $(BENCH_JSON) 'd["bench"]["top"]')
BENCH_MODELS := $(wildcard tb/models/fakeram_*.sv)
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD_NS := 1.111
BENCH_EXE = $(BENCH_DIR)/V$(BENCH_TOP)

.PHONY: bench bench-build model-test cases

# Build the bench once
bench-build:
	@test -f "$(BENCH_CELLS)" || { echo "missing clock gate model $(BENCH_CELLS) (is FLOW_HOME set?)"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 2 --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR) \
	  $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Run every plusargs entry of the design file and count the verdicts
bench: bench-build
	@passed=0; failed=0; \
	$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' > $(BENCH_DIR)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$(echo "$$name" | tr '=,' '_-').log; \
	  start=$$(date +%s%N); \
	  timeout 120 $(BENCH_EXE) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  ms=$$((($$(date +%s%N) - start) / 1000000)); \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "$$name: pass ($$ms ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: FAIL ($$ms ms, $$log)"; grep -m 5 '^ERROR' $$log | sed 's/^/  /'; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest -q model/test_obe_model.py

# Regenerate the directed cases from the model
cases:
	python3 model/gen_cases.py

# Clock gating and reset hold bench, inside the engine's hierarchy
GATING_DIR ?= $(BUILD)/gating
.PHONY: bench-gating
bench-gating:
	@test -f "$(BENCH_CELLS)" || { echo "missing clock gate model $(BENCH_CELLS) (is FLOW_HOME set?)"; exit 1; }
	mkdir -p $(GATING_DIR)
	verilator --binary --timing -Wno-fatal -j 2 --top-module obe_gating_tb -Mdir $(GATING_DIR) \
	  $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) tb/obe_tb_pkg.sv tb/obe_gating_tb.sv > $(GATING_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(GATING_DIR)/build.log; exit 1; }
	$(GATING_DIR)/Vobe_gating_tb +test=gating +period_ns=$(BENCH_PERIOD_NS) | tee $(GATING_DIR)/run.log | grep -v '^- '
	@test "$$(grep -v '^- ' $(GATING_DIR)/run.log | tail -n 1)" = "BENCH PASS"
