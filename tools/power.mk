# Simulator runs for the power and SRAM enable checks

# Start the sequential tables at random, like the bench's random power-up, so the reset synchronisers clear it.
# Timing checks are off, because the netlist carries no delays.
POWER_SIM_FLAGS := -nospecify -initreg random:1 --threads 1 --build-threads 1

# Run one test on the final netlists with a monitor on every SRAM's pins, then again up to its window's end with
# activity from its start
# The second run ends by its time limit, which the simulator reports as exit 1, so its length is checked instead.
# The window figures are whole nanoseconds, so the activity may fall short of them by less than a clock period.
$(POWER)/%.saif: $(POWER)/inputs.sha $(POWER)/cells.f
	@echo "power: gate-level run $* ($(POWER_ARGS_$*))"
	@$(SIM) sim $(POWER_SIM_FLAGS) --cache $(POWER)/cache_$* --top $(BENCH_TOP) $(POWER_SOURCES) $(POWER_PIN_MONITOR) \
	  $(POWER_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(POWER)/$*.log 2>&1; \
	  $(call power_verdict,$(POWER)/$*.log)
	@start=$$(sed -n 's/^FIGURE $*_start_ns //p' $(POWER)/$*.log); end=$$(sed -n 's/^FIGURE $*_end_ns //p' $(POWER)/$*.log); \
	  test -n "$$start" -a -n "$$end" || { echo "power: $* printed no window"; exit 1; }; \
	  echo "power: $* window $$start to $$end ns"; \
	  $(SIM) sim $(POWER_SIM_FLAGS) --cache $(POWER)/cache_$* --top $(BENCH_TOP) $(POWER_SOURCES) \
	    $(POWER_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) --activity $@.new --activity-scope $(BENCH_TOP).dut \
	    --activity-from $$((start * 1000)) -timeout $$((end * 1000)) > $(POWER)/$*_window.log 2>&1; \
	  if grep -q 'BENCH FAIL' $(POWER)/$*_window.log; then echo "power: $* failed inside its window"; exit 1; fi; \
	  span=$$(sed -n 's/^(DURATION \([0-9]*\))/\1/p' $@.new); short=$$(((end - start) * 1000 - $${span:-0})); \
	  test -n "$$span" -a $${short#-} -le $(POWER_PERIOD_PS) \
	    || { echo "power: $* activity spans $${span:-no} ps, not $$start to $$end ns"; exit 1; }; \
	  mv $@.new $@

# Run the workload on the RTL with a monitor bound to every SRAM wrapper
%/sram_enables.log: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(POWER_MONITOR)
	@mkdir -p $(@D)
	@echo "power: RTL workload run with the SRAM enable monitor"
	@$(SIM) sim $(POWER_SIM_FLAGS) --top $(BENCH_TOP) $(BENCH_MODELS) $(BENCH_CELLS) $(SRAM_ENABLE_RTL) $(BENCH_TB) \
	  $(POWER_MONITOR) $(POWER_ARGS_workload) +period_ns=$(BENCH_PERIOD_NS) > $@.new 2>&1; \
	  $(call power_verdict,$@.new)
	@mv $@.new $@
