# Scan shift and reset X checks in the simulator

XCHECK_THREADS ?= 2
XCHECK_SEED ?= 1
XCHECK_TIMEOUT ?= 1800
XCHECK_SIM = timeout $(XCHECK_TIMEOUT) $(SIM) sim --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) \
  --build-threads $(XCHECK_THREADS)
XCHECK_CLOCK_GATE = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: scan-shift scan-shift-negative reset-xcheck reset-xcheck-negative

# Run one simulation and read its verdict
# $(1): name, $(2): log, $(3): closing line of a pass, then the words of the run
define xcheck_run
	echo "$(1): running, log $(2)"; \
	start=$$(date +%s); \
	$(XCHECK_SIM) $(4) > $(2) 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -E '^FAIL' $(2) | head -n 6 | sed 's/^/  /'; \
	errors=$$(grep -c '^ERROR' $(2)); \
	if [ $$errors -gt 0 ]; then grep -m 2 '^ERROR' $(2) | sed 's/^/  /'; echo "  $$errors ERROR lines in all"; fi; \
	grep -E 'chain [0-9]+: [0-9]+ bits|controls|first|unknown bits' $(2) | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "$(3)" ]; then \
	  echo "$(1): pass ($$seconds s)"; passed=$$((passed + 1)); \
	else \
	  echo "$(1): FAIL (exit $$status, $$seconds s)"; failed=$$((failed + 1)); \
	fi
endef

# Shift every chain of both final netlists
scan-shift: scan-chains
	@passed=0; failed=0; \
	for level in $(SCAN_LEVELS); do \
	  mkdir -p $(SCAN_DIR)/$$level; \
	  case $$level in \
	    obe_partition) netlists="$(SCAN_NETLIST_obe_partition)"; defines="$(addprefix +define+,$(SCAN_MACROS_obe_partition))";; \
	    obe_engine) netlists="$(SCAN_NETLIST_obe_engine)"; defines="$(addprefix +define+,$(SCAN_MACROS_obe_engine))";; \
	  esac; \
	  $(call xcheck_run,scan-shift $$level,$(SCAN_DIR)/$$level/shift.log,SCAN SHIFT PASS,\
	    --top scan_shift_tb -nospecify $$defines +chains=$(SCAN_DIR)/$$level.chains \
	    $(TB_DIR)/scan_shift_tb.sv $(SCAN_CELLS) $(SCAN_SRAMS) $$netlists); \
	done; \
	echo "scan-shift: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The shift check must fail on a wrong chain table and on a cut chain
scan-shift-negative: scan-chains-negative
	@passed=0; failed=0; \
	$(call xcheck_run,scan-shift wrong length,$(SCAN_NEGATIVE)/wrong_length.log,SCAN SHIFT PASS,\
	  --top scan_shift_tb -nospecify +chains=$(SCAN_NEGATIVE)/wrong_length.chains \
	  $(TB_DIR)/scan_shift_tb.sv $(SCAN_CELLS) $(SCAN_SRAMS) $(SCAN_NETLIST_obe_partition)); \
	$(call xcheck_run,scan-shift cut chain,$(SCAN_NEGATIVE)/cut_chain.log,SCAN SHIFT PASS,\
	  --top scan_shift_tb -nospecify +chains=$(SCAN_DIR)/obe_partition.chains \
	  $(TB_DIR)/scan_shift_tb.sv $(SCAN_CELLS) $(SCAN_SRAMS) $(SCAN_NEGATIVE)/cut_chain.v); \
	grep -q 'chain 1: .* [1-9][0-9]* wrong' $(SCAN_NEGATIVE)/wrong_length.log \
	  || { echo "scan-shift-negative: no mismatch on the long chain"; exit 1; }; \
	$(call xcheck_run,scan-shift closed clock gate,$(SCAN_NEGATIVE)/gate_closed.log,SCAN SHIFT PASS,\
	  --top scan_shift_tb -nospecify +chains=$(SCAN_DIR)/obe_partition.chains \
	  $(TB_DIR)/scan_shift_tb.sv $(SCAN_CELLS) $(SCAN_SRAMS) $(SCAN_NEGATIVE)/gate_closed.v); \
	grep -q 'chain 0: .* FAIL' $(SCAN_NEGATIVE)/gate_closed.log \
	  || { echo "scan-shift-negative: chain 0 shifted behind a closed clock gate"; exit 1; }; \
	grep -q 'chain 2 is missing' $(SCAN_NEGATIVE)/wrong_length.log \
	  || { echo "scan-shift-negative: the missing chain passed"; exit 1; }; \
	grep -q ' [1-9][0-9]* unknown: FAIL' $(SCAN_NEGATIVE)/cut_chain.log \
	  || { echo "scan-shift-negative: no unknown output on the cut chain"; exit 1; }; \
	if [ $$passed -ne 0 ]; then echo "scan-shift-negative: a planted fault passed"; exit 1; fi; \
	echo "scan-shift-negative: every planted fault failed as it must"

# Reset each level's RTL and final netlist from the unknown state
reset-xcheck: $(SCAN_CELLS)
	@passed=0; failed=0; \
	for level in $(SCAN_LEVELS); do \
	  mkdir -p $(XCHECK_DIR)/$$level; \
	  case $$level in \
	    obe_partition) rtl="$(XCHECK_RTL_obe_partition)"; defines="$(addprefix +define+,$(XCHECK_MACROS_obe_partition))"; \
	      netlists="$(SCAN_NETLIST_obe_partition)";; \
	    obe_engine) rtl="$(XCHECK_RTL_obe_engine)"; defines="$(addprefix +define+,$(XCHECK_MACROS_obe_engine))"; \
	      netlists="$(SCAN_NETLIST_obe_engine)";; \
	  esac; \
	  $(call xcheck_run,reset-xcheck $$level rtl,$(XCHECK_DIR)/$$level/rtl.log,RESET XCHECK PASS,\
	    --top reset_xcheck_tb $$defines $(TB_DIR)/reset_xcheck_tb.sv $(SCAN_SRAMS) $(XCHECK_CLOCK_GATE) $$rtl); \
	  $(call xcheck_run,reset-xcheck $$level netlist,$(XCHECK_DIR)/$$level/netlist.log,RESET XCHECK PASS,\
	    --top reset_xcheck_tb -nospecify $$defines $(TB_DIR)/reset_xcheck_tb.sv $(SCAN_CELLS) $(SCAN_SRAMS) $$netlists); \
	done; \
	echo "reset-xcheck: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The reset check must fail when reset is never asserted, and on one register forced unknown after reset
XCHECK_FORCE_PATH ?= dut.u_result_tx.count
XCHECK_FORCE_RING_PATH ?= dut.u_ring_node.ring_out_valid
reset-xcheck-negative: $(SCAN_CELLS)
	@mkdir -p $(XCHECK_DIR)/negative
	@passed=0; failed=0; \
	$(call xcheck_run,reset-xcheck forced unknown,$(XCHECK_DIR)/negative/forced.log,RESET XCHECK PASS,\
	  --top reset_xcheck_tb +define+XCHECK_FORCE_PATH=$(XCHECK_FORCE_PATH) $(TB_DIR)/reset_xcheck_tb.sv $(SCAN_SRAMS) \
	  $(XCHECK_CLOCK_GATE) $(XCHECK_RTL_obe_partition)); \
	grep -q '^FAIL: clk cycle 50[0-9] ' $(XCHECK_DIR)/negative/forced.log \
	  || { echo "reset-xcheck-negative: the forced register was not reported"; exit 1; }; \
	$(call xcheck_run,reset-xcheck forced ring unknown,$(XCHECK_DIR)/negative/forced_ring.log,RESET XCHECK PASS,\
	  --top reset_xcheck_tb +define+XCHECK_FORCE_PATH=$(XCHECK_FORCE_RING_PATH) $(TB_DIR)/reset_xcheck_tb.sv \
	  $(SCAN_SRAMS) $(XCHECK_CLOCK_GATE) $(XCHECK_RTL_obe_partition)); \
	grep -q '^FAIL: ring_clk cycle' $(XCHECK_DIR)/negative/forced_ring.log \
	  || { echo "reset-xcheck-negative: the forced ring register was not reported"; exit 1; }; \
	$(call xcheck_run,reset-xcheck no reset,$(XCHECK_DIR)/negative/no_reset.log,RESET XCHECK PASS,\
	  --top reset_xcheck_tb +skip_reset $(TB_DIR)/reset_xcheck_tb.sv $(SCAN_SRAMS) $(XCHECK_CLOCK_GATE) \
	  $(XCHECK_RTL_obe_partition)); \
	grep -q '^FAIL: clk cycle' $(XCHECK_DIR)/negative/no_reset.log \
	  || { echo "reset-xcheck-negative: no unknown control reported"; exit 1; }; \
	$(call xcheck_run,reset-xcheck netlist no reset,$(XCHECK_DIR)/negative/netlist_no_reset.log,RESET XCHECK PASS,\
	  --top reset_xcheck_tb -nospecify +skip_reset $(TB_DIR)/reset_xcheck_tb.sv $(SCAN_CELLS) $(SCAN_SRAMS) \
	  $(SCAN_NETLIST_obe_partition)); \
	grep -q '^FAIL: clk cycle' $(XCHECK_DIR)/negative/netlist_no_reset.log \
	  || { echo "reset-xcheck-negative: no unknown control reported on the netlist"; exit 1; }; \
	if [ $$passed -ne 0 ]; then echo "reset-xcheck-negative: a planted fault passed"; exit 1; fi; \
	echo "reset-xcheck-negative: every planted fault failed as it must"
