# Engine testbench and reference model

BENCH_DIR ?= $(BUILD)/bench

# Sources of the top
# The engine's bench comes from the patched copy of tb/ that bench-sources writes. Paths in a
# description start at the project's root, with build/ for the build folder.
BENCH_DESIGN ?= designs/obe_engine.json
RTL_DIR ?= rtl
TB_DIR ?= tb
design_path = $(patsubst build/%,$(BUILD)/%,$(1))

BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print(eval(sys.argv[1]))'
BENCH_RTL = $(sort $(wildcard $(call design_path,$(shell $(BENCH_JSON) '" ".join(d["files"])'))))
BENCH_TB = $(call design_path,$(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])'))
BENCH_TOP = $(shell $(BENCH_JSON) 'd["bench"]["top"]')
BENCH_MODELS := $(wildcard $(TB_DIR)/models/fakeram_*.sv)
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD_NS = $(GRADE_PERIOD_NS)
BENCH_EXE = $(BENCH_DIR)/V$(BENCH_TOP)

.PHONY: bench bench-build model-test cases

# Build the bench once
bench-build: bench-sources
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

# Reset edge bench
# The runs are those of its [[extra_bench]] entry in the engine's configuration, which the planted reset edge
# faults of the sign-off run through this target.
RESET_EDGES_DIR := $(BUILD)/bench_reset_edges
RESET_EDGES_TOP := obe_reset_edges_tb
RESET_EDGES_RUNS := $(shell python3 -c 'import sys, tomllib; d = tomllib.load(open("signoff/obe_engine.toml", "rb")); \
  print(" ".join(a.replace(" +", ",").lstrip("+") for b in d["extra_bench"] if b["top"] == "$(RESET_EDGES_TOP)" for a in b["plusargs"]))')

.PHONY: bench-reset-edges
bench-reset-edges: bench-sources
	@test -n "$(RESET_EDGES_RUNS)" || { echo "no runs of $(RESET_EDGES_TOP) in signoff/obe_engine.toml"; exit 1; }
	@test -f "$(BENCH_CELLS)" || { echo "missing clock gate model $(BENCH_CELLS) (is FLOW_HOME set?)"; exit 1; }
	@mkdir -p $(RESET_EDGES_DIR)
	verilator --binary --timing -Wno-fatal -j 2 --top-module $(RESET_EDGES_TOP) -Mdir $(RESET_EDGES_DIR) \
	  $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) $(SRC)/tb/obe_tb_pkg.sv $(TB_DIR)/$(RESET_EDGES_TOP).sv \
	  > $(RESET_EDGES_DIR)/build.log 2>&1 || { tail -n 30 $(RESET_EDGES_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(RESET_EDGES_RUNS); do \
	  log=$(RESET_EDGES_DIR)/$$(echo "$$run" | tr '=,' '_-').log; \
	  timeout 120 $(RESET_EDGES_DIR)/V$(RESET_EDGES_TOP) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$run: pass"; \
	  else \
	    failed=1; echo "$$run: FAIL, $$log"; grep -m 3 'BENCH FAIL\|ERROR\|Error' $$log | cut -c 1-200 | sed 's/^/  /'; \
	  fi; \
	done; \
	test $$failed -eq 0

model-test: bench-sources
	python3 -m pytest -q -p no:cacheprovider $(SRC)/model/test_obe_model.py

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
	  $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) $(TB_DIR)/obe_tb_pkg.sv $(TB_DIR)/obe_gating_tb.sv \
	  > $(GATING_DIR)/build.log 2>&1 || { tail -n 30 $(GATING_DIR)/build.log; exit 1; }
	$(GATING_DIR)/Vobe_gating_tb +test=gating +period_ns=$(BENCH_PERIOD_NS) | tee $(GATING_DIR)/run.log | grep -v '^- '
	@test "$$(grep -v '^- ' $(GATING_DIR)/run.log | tail -n 1)" = "BENCH PASS"

# Walk context bench, with bursts of long walks that hold every context of every partition
CONTEXTS_DIR ?= $(BUILD)/contexts
CONTEXTS_NEGATIVE_DIR ?= $(BUILD)/contexts_negative
CONTEXTS_ARGS := +test=contexts +seed=31
CONTEXTS_COUNT := $(shell sed -n 's/^ *parameter int WALK_CONTEXTS = \([0-9]*\).*/\1/p' $(RTL_DIR)/obe_partition.sv)
CONTEXTS_BUILD = verilator --binary --timing -Wno-fatal -j 2 --top-module obe_contexts_tb -Mdir $(1) \
  $(BENCH_MODELS) $(BENCH_CELLS) $(2) $(TB_DIR)/obe_tb_pkg.sv $(TB_DIR)/obe_contexts_tb.sv > $(1)/build.log 2>&1 \
  || { tail -n 30 $(1)/build.log; exit 1; }

.PHONY: bench-contexts bench-contexts-negative

bench-contexts:
	@test -f "$(BENCH_CELLS)" || { echo "missing clock gate model $(BENCH_CELLS) (is FLOW_HOME set?)"; exit 1; }
	mkdir -p $(CONTEXTS_DIR)
	$(call CONTEXTS_BUILD,$(CONTEXTS_DIR),$(BENCH_RTL))
	timeout 120 $(CONTEXTS_DIR)/Vobe_contexts_tb $(CONTEXTS_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(CONTEXTS_DIR)/run.log 2>&1; \
	  grep -v '^- ' $(CONTEXTS_DIR)/run.log
	@test "$$(grep -v '^- ' $(CONTEXTS_DIR)/run.log | tail -n 1)" = "BENCH PASS"

# Plant the fault in the last context of partition 1, which takes a walk only while every other context is busy.
# A modify or delete that passes the tail unmatched is then counted as finding no free node, so the bench must
# fail on partition 1's absent level counter.
bench-contexts-negative:
	@test -f "$(BENCH_CELLS)" || { echo "missing clock gate model $(BENCH_CELLS) (is FLOW_HOME set?)"; exit 1; }
	@test -n "$(CONTEXTS_COUNT)" || { echo "no WALK_CONTEXTS default in $(RTL_DIR)/obe_partition.sv"; exit 1; }
	mkdir -p $(CONTEXTS_NEGATIVE_DIR)
	python3 scripts/plant_walk_fault.py $(RTL_DIR)/walk_context.sv $(CONTEXTS_NEGATIVE_DIR)/walk_context.sv \
	  --instance 'u_partition_1.u_contexts.g_context[$(shell echo $$(($(CONTEXTS_COUNT) - 1)))].u_context'
	$(call CONTEXTS_BUILD,$(CONTEXTS_NEGATIVE_DIR),$(filter-out $(RTL_DIR)/walk_context.sv,$(BENCH_RTL)) $(CONTEXTS_NEGATIVE_DIR)/walk_context.sv)
	@log=$(CONTEXTS_NEGATIVE_DIR)/run.log; \
	timeout 120 $(CONTEXTS_NEGATIVE_DIR)/Vobe_contexts_tb $(CONTEXTS_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep -m 1 '^plant:' $$log | sed 's/^/  /'; \
	grep -m 3 '^ERROR' $$log | sed 's/^/  /'; \
	if ! grep -q '^plant:' $$log; then \
	  echo "negative test: FAIL (the fault is in no instance)"; exit 1; \
	elif ! grep -q '^BENCH FAIL' $$log || ! grep -q '^ERROR.*partition 1 absent level counter' $$log; then \
	  echo "negative test: FAIL (planted fault not caught)"; exit 1; \
	else \
	  echo "negative test: pass (partition 1 counted the tail miss as no free node)"; \
	fi

# Forwarding monitor bound into every partition's forwarding stage, on the engine bench
FORWARD_DIR ?= $(BUILD)/forward
FORWARD_NEGATIVE_DIR ?= $(BUILD)/forward_negative
# The forwarding cases open the races run
FORWARD_RUNS := workload races
FORWARD_MONITOR := $(TB_DIR)/forward_monitor.sv
FORWARD_ARGS = $(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' | awk -v run=$(1) '$$1 == "+test=" run'

.PHONY: bench-forward bench-forward-negative

# Sum the monitor's counts by bank, and the forwarded captures by window of the forwarding run.
# A run that did not finish, a captured row that is not the youngest, or a window with no forwarded capture fails;
# the port verdict is required of the races run only, since make bench judges every run at the ports.
# Case d must also give a multi-match capture (two or more queued writes to the row) at every spacing, and case e a
# capture in which the two youngest writes of a full queue both match its row, in every partition.
define FORWARD_SUMMARY
/forwarding window closed/ { window = ""; next }
/forwarding window / {
  window = "case " $$4 " spacing " $$6
  if (!(window in pairs)) order[++windows] = window
  pairs[window]++; pair = window " pair " $$8; next
}
/^- forward cycle/ && window != "" {
  hits[window]++; changes[window] += $$NF; window_bank[window, $$8]++
  if ($$(NF - 2) > 1) multiples[window]++
  if ($$(NF - 4) == 1) { tails[window]++; if (window ~ /^case e /) tail_e[$$6]++ }
  if (!(pair in met)) { met[pair] = 1; pairs_met[window]++ }
}
/^FORWARD partition/ {
  captures[$$5] += $$7; forwarded[$$5] += $$9; changed[$$5] += $$11; wrong += $$13; multiple[$$5] += $$15; monitors++
  tail[$$3, $$5] = $$17
}
/^run .* errors, / { finished = 1 }
$$0 == "BENCH PASS" { verdict = "pass" }
$$0 == "BENCH FAIL" { verdict = "FAIL" }
END {
  if (!finished || monitors != 16) { print "  run did not finish"; exit 1 }
  for (b = 0; b < 4; b++) {
    total_captures += captures[b]; total_forwarded += forwarded[b]; total_changed += changed[b]
    total_multiple += multiple[b]
    printf "  bank %d: %d captures, %d forwarded, %d multi-match, %d changed\n", b, captures[b], forwarded[b],
      multiple[b], changed[b]
  }
  printf "  all banks: %d captures, %d forwarded (%.2f%%), %d multi-match, %d changed the bank data, %d wrong,",
    total_captures, total_forwarded, 100.0 * total_forwarded / (total_captures ? total_captures : 1), total_multiple,
    total_changed, wrong
  printf " port checks %s\n", verdict
  for (p = 0; p < 4; p++)
    printf "  partition %d: %d %d %d %d tail-pair captures in banks 0 to 3\n", p, tail[p, 0], tail[p, 1], tail[p, 2],
      tail[p, 3]
  failed = wrong > 0 || (required && verdict != "pass")
  for (i = 1; i <= windows; i++) {
    w = order[i]
    printf "  %s: %d of %d pairs met a queued write, %d forwarded, %d multi-match, %d tail-pair, %d changed, by bank %d %d %d %d\n",
      w, pairs_met[w], pairs[w], hits[w], multiples[w], tails[w], changes[w], window_bank[w, 0], window_bank[w, 1],
      window_bank[w, 2], window_bank[w, 3]
    if (hits[w] == 0) { print "  no forwarded capture in " w; failed = 1 }
    if (w ~ /^case d /) {
      spacings_d++
      if (multiples[w] == 0) { print "  no multi-match capture in " w; failed = 1 }
    }
  }
  if (required && windows == 0) { print "  no windows found"; failed = 1 }
  if (required && spacings_d != 3) { print "  case d has " spacings_d + 0 " spacings, not 3"; failed = 1 }
  for (p = 0; p < 4 && required; p++)
    if (tail_e[p] == 0) { print "  no tail-pair capture in case e in partition " p; failed = 1 }
  exit failed
}
endef
export FORWARD_SUMMARY

# Name the window of each port error that the forwarding run prints (the bench prints its first 25)
define FORWARD_ERRORS
/forwarding window closed/ { window = "between windows"; next }
/forwarding window / { window = "case " $$4 " spacing " $$6; next }
/forwarding: draining/ { window = "the drain" }
/^ERROR/ {
  where = window == "" ? "the fill" : window
  if (!(where in errors)) order[++places] = where
  errors[where]++
}
END { for (i = 1; i <= places; i++) printf "  port errors in %s: %d\n", order[i], errors[order[i]] }
endef
export FORWARD_ERRORS

bench-forward:
	@test -f "$(BENCH_CELLS)" || { echo "missing clock gate model $(BENCH_CELLS) (is FLOW_HOME set?)"; exit 1; }
	mkdir -p $(FORWARD_DIR)
	verilator --binary --timing -Wno-fatal -j 2 --top-module $(BENCH_TOP) -Mdir $(FORWARD_DIR) \
	  $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) $(FORWARD_MONITOR) > $(FORWARD_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(FORWARD_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(FORWARD_RUNS); do \
	  args=$$($(call FORWARD_ARGS,$$run)); \
	  test -n "$$args" || { echo "$$run: no plusargs entry in $(BENCH_DESIGN)"; failed=1; continue; }; \
	  echo "$$run ($$args):"; \
	  timeout 120 $(FORWARD_DIR)/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $(FORWARD_DIR)/$$run.log 2>&1; \
	  awk -v required=$$(test $$run = races && echo 1 || echo 0) "$$FORWARD_SUMMARY" $(FORWARD_DIR)/$$run.log \
	    || { failed=1; echo "$$run: FAIL ($(FORWARD_DIR)/$$run.log)"; }; \
	done; \
	test $$failed -eq 0 && echo "forwarding monitor: pass" || { echo "forwarding monitor: FAIL"; exit 1; }

# Planted forwarding stages, written into the build folder: one never matches a queued write, one drops the
# priority select, so that every matching write is ORed into the row, and one drops it between the two youngest
# entries only. Each must fail the races run at the ports, and the monitor must find rows that are not the youngest.
# The second must also fail in a window of case d, which puts two writes to one row in a queue, and the third in a
# window of case e, which fills the queue with writes to one row.
FORWARD_PLANTS := match priority tail
FORWARD_PLANT_EDIT_match := s/match\[e\] = entry_valid.*/match[e] = 1'b0;/
FORWARD_PLANT_TEXT_match := match forced to 0
FORWARD_PLANT_CASE_match :=
FORWARD_PLANT_EDIT_priority := /youngest\[e\] = youngest\[e\] && !match\[later\];/d
FORWARD_PLANT_TEXT_priority := every matching write selected
FORWARD_PLANT_CASE_priority := d
FORWARD_PLANT_EDIT_tail := s/youngest\[e\] = youngest\[e\] \&\& !match\[later\];/youngest[e] = youngest[e] \&\& (!match[later] || e == DEPTH - 2);/
FORWARD_PLANT_TEXT_tail := the older of the two youngest entries selected whatever the youngest holds
FORWARD_PLANT_CASE_tail := e
FORWARD_PLANT_TARGETS := $(FORWARD_PLANTS:%=bench-forward-negative-%)

.PHONY: $(FORWARD_PLANT_TARGETS)

bench-forward-negative: $(FORWARD_PLANT_TARGETS)

$(FORWARD_PLANT_TARGETS): bench-forward-negative-%:
	@test -f "$(BENCH_CELLS)" || { echo "missing clock gate model $(BENCH_CELLS) (is FLOW_HOME set?)"; exit 1; }
	mkdir -p $(FORWARD_NEGATIVE_DIR)/$*
	sed "$(FORWARD_PLANT_EDIT_$*)" $(RTL_DIR)/forward_unit.sv > $(FORWARD_NEGATIVE_DIR)/$*/forward_unit.sv
	@! cmp -s $(RTL_DIR)/forward_unit.sv $(FORWARD_NEGATIVE_DIR)/$*/forward_unit.sv \
	  || { echo "planted edit did not apply"; exit 1; }
	verilator --binary --timing -Wno-fatal -j 2 --top-module $(BENCH_TOP) -Mdir $(FORWARD_NEGATIVE_DIR)/$* \
	  $(BENCH_MODELS) $(BENCH_CELLS) $(filter-out $(RTL_DIR)/forward_unit.sv,$(BENCH_RTL)) \
	  $(FORWARD_NEGATIVE_DIR)/$*/forward_unit.sv $(BENCH_TB) $(FORWARD_MONITOR) > $(FORWARD_NEGATIVE_DIR)/$*/build.log 2>&1 \
	  || { tail -n 30 $(FORWARD_NEGATIVE_DIR)/$*/build.log; exit 1; }
	@log=$(FORWARD_NEGATIVE_DIR)/$*/forwarding.log; \
	args=$$($(call FORWARD_ARGS,races)); \
	echo "races ($$args) with $(FORWARD_PLANT_TEXT_$*):"; \
	timeout 120 $(FORWARD_NEGATIVE_DIR)/$*/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	awk -v required=1 "$$FORWARD_SUMMARY" $$log; \
	grep -m 5 '^ERROR' $$log | sed 's/^/  /'; \
	awk "$$FORWARD_ERRORS" $$log | tee $(FORWARD_NEGATIVE_DIR)/$*/errors.txt; \
	wrong=$$(awk '/^FORWARD partition/ { wrong += $$13 } END { print wrong + 0 }' $$log); \
	if ! grep -q '^BENCH FAIL' $$log || [ "$$wrong" -eq 0 ]; then \
	  echo "negative test $*: FAIL (planted stage not caught, $$wrong wrong rows)"; exit 1; \
	elif [ -n "$(FORWARD_PLANT_CASE_$*)" ] && ! grep -q "in case $(FORWARD_PLANT_CASE_$*) " $(FORWARD_NEGATIVE_DIR)/$*/errors.txt; then \
	  echo "negative test $*: FAIL (no port error in case $(FORWARD_PLANT_CASE_$*))"; exit 1; \
	else \
	  echo "negative test $*: pass (ports failed, $$wrong rows not the youngest)"; \
	fi
