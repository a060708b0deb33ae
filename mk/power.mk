# Power, SRAM enables, Vt mix and utilisation of the final netlists

POWER := $(BUILD)/power$(GRADE_SUFFIX)
POWER_RUNS := workload partial idle
POWER_ARGS_workload := +test=workload +seed=1
POWER_ARGS_partial := +test=partial +seed=3
POWER_ARGS_idle := +test=idle
POWER_NETLISTS = $(PART)/6_final.v $(TOP_LAYOUT)/6_final.v
POWER_PERIOD_PS = $(GRADE_PERIOD_PS)
POWER_IDLE_LIMIT ?= 15
POWER_PARTIAL_LIMIT ?= 50
POWER_MONITOR := $(TB_DIR)/sram_enable_monitor.sv
POWER_PIN_MONITOR := $(TB_DIR)/sram_pin_monitor.sv
SRAM_ENABLE_RTL = $(BENCH_RTL)
POWER_THREADS ?= 3

.PHONY: power-force power power-sim power-report power-tt sram-enables vt-mix power-negative

# Cell models for L and SL
# The platform's models name only the RVT cells, so each file is copied with the module names of the other two
# flavours. The copies stay in the build folder.
POWER_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_MODEL_FILES := $(wildcard $(POWER_STDCELL)/asap7sc7p5t_*.v) $(POWER_STDCELL)/empty.v
POWER_CELLS := $(foreach vt,R L SL,$(foreach file,$(POWER_MODEL_FILES),$(POWER)/cells/$(vt)_$(notdir $(file))))

$(POWER)/cells/%.v:
	@mkdir -p $(@D)
	@test -n "$(POWER_MODEL_FILES)" || { echo "power: no cell models in $(POWER_STDCELL)"; exit 1; }
	@vt=$$(echo $* | cut -d_ -f1); file=$$(echo $* | cut -d_ -f2-); \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(POWER_STDCELL)/$$file.v > $@

$(POWER)/cells.f: $(POWER_CELLS)
	@printf '%s\n' $(POWER_CELLS) > $@

# Stamp of the netlists and bench, rewritten only when their content changes
# The netlists are not prerequisites, so that asking for power never starts the layout flow.
$(POWER)/inputs.sha: power-force
	@mkdir -p $(@D)
	@for file in $(POWER_NETLISTS); do test -f $$file || { echo "power: missing $$file"; exit 1; }; done
	@sha256sum $(POWER_NETLISTS) $(BENCH_MODELS) $(BENCH_TB) $(POWER_PIN_MONITOR) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
power-force: ;

POWER_SOURCES = $(BENCH_MODELS) -f $(POWER)/cells.f $(POWER_NETLISTS) $(BENCH_TB)

# Verdict of a testbench log, taken right after the simulator returns
power_verdict = status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(1) || grep -q 'BENCH FAIL' $(1); then \
    echo "power: $(1) did not pass (exit $$status)"; grep -m 5 -E '^ERROR|rror' $(1); exit 1; fi

include tools/power.mk

power-sim: $(addprefix $(POWER)/,$(addsuffix .saif,$(POWER_RUNS)))

# Power of the standard cells at SS from the three windows
# The wires are the sign-off's extraction of the grade.
POWER_ENV = CORE_PERIOD=$(GRADE_PERIOD_PS) LIBS_SS="$(LIBS_SS)" PART_NETLIST=$(PART)/6_final.v ENGINE_NETLIST=$(TOP_LAYOUT)/6_final.v \
  PART_SPEF=$(call signoff_spef,obe_partition,SS) ENGINE_SPEF=$(call signoff_spef,$(notdir $(TOP_LAYOUT)),SS) SDC=$(TOP_SDC) \
  ACTIVITY_DIR=$(POWER) POWER_RUNS="$(POWER_RUNS)" IDLE_LIMIT=$(POWER_IDLE_LIMIT) PARTIAL_LIMIT=$(POWER_PARTIAL_LIMIT) \
  RESULT=$(POWER)/power.txt

power-report power-tt power-negative: THREADS = $(POWER_THREADS)
power-report: power-sim
	@echo "power: standard-cell power at SS"
	@$(POWER_ENV) $(call pnr_run,scripts/power.tcl,$(POWER)/power.log) > /dev/null 2>&1; status=$$?; \
	  grep -E "^(power|FAIL|PASS|Found)" $(POWER)/power.log; \
	  test $$status -eq 0 || { echo "power: the power script failed (exit $$status, $(POWER)/power.log)"; exit 1; }

# The same three runs at TT, for the integration notes: the standard cells' TT libraries, the SRAMs' typical view
# (their only one), the same activity and parasitics. The ratio limits are judged at SS; this run reports them.
power-tt: power-sim
	@echo "power: standard-cell and SRAM power at TT"
	@$(POWER_ENV) POWER_CORNER=TT LIBS_TT="$(LIBS_TT)" RESULT=$(POWER)/power_tt.txt \
	  $(call pnr_run,scripts/power.tcl,$(POWER)/power_tt.log) > /dev/null 2>&1; status=$$?; \
	  grep -E "^(power|FAIL|PASS|Found)" $(POWER)/power_tt.log; \
	  test $$status -eq 0 || { echo "power: the power script failed at TT (exit $$status, $(POWER)/power_tt.log)"; exit 1; }
	@sed 's/^/  /' $(POWER)/power_tt.txt

# SRAM enables on the workload
sram-enables: $(POWER)/sram_enables.log $(POWER)/workload.saif
	@$(PYTHON) scripts/sram_enables.py --rtl $< --netlist $(POWER)/workload.log

# Vt mix, utilisation and channels of the final layouts
vt-mix:
	@$(PYTHON) scripts/vt_mix.py --part-def $(PART)/6_final.def --engine-def $(TOP_LAYOUT)/6_final.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(ABSTRACT)/obe_partition.lef

power: power-report sram-enables vt-mix
	@echo "power: summary at SS, standard cells unless named"
	@sed 's/^/  /' $(POWER)/power.txt
	@echo "power: every check passed"

# Planted faults: each check must fail on them
# The partial run loses the activity of the partition's root gate output, and the idle run is the workload's own
# activity. The SRAM run takes a header wrapper whose chip enable is tied on, and the macro pins of the idle run
# stand in for the workload's.
PLANTED := $(POWER)/planted
$(PLANTED)/sram_enables.log: SRAM_ENABLE_RTL = $(filter-out $(RTL_DIR)/sram_256x64.sv,$(BENCH_RTL)) \
  tests/cases/sram_256x64_always_enabled.sv

# $(1): label, $(2): command that must fail, $(3): message it must print
expect_failure = if $(2) > $(PLANTED)/$(1).out 2>&1; then echo "power-negative: $(1) passed a planted fault"; exit 1; fi; \
  grep -E '^FAIL' $(PLANTED)/$(1).out | head -n 3; \
  grep -q -E '$(3)' $(PLANTED)/$(1).out || { echo "power-negative: $(1) failed without '$(3)'"; exit 1; }; \
  echo "power-negative: $(1) failed as it must"

power-negative: power-sim $(POWER)/sram_enables.log $(PLANTED)/sram_enables.log
	@mkdir -p $(PLANTED)
	@gate=$$(grep -A2 'u_clock_reset.u_root_gate.u_icg ' $(PART)/6_final.v | sed -n 's/.*\.GCLK(\([^)]*\)).*/\1/p'); \
	  test -n "$$gate" || { echo "power-negative: no root gate output in $(PART)/6_final.v"; exit 1; }; \
	  cp $(POWER)/workload.saif $(PLANTED)/workload.saif; \
	  grep -v "^($$gate " $(POWER)/partial.saif > $(PLANTED)/partial.saif; \
	  cp $(POWER)/workload.saif $(PLANTED)/idle.saif
	@$(call expect_failure,ratios,$(POWER_ENV) ACTIVITY_DIR=$(PLANTED) RESULT=$(PLANTED)/power.txt \
	  $(call pnr_run,scripts/power.tcl,$(PLANTED)/power.log),idle is 100)
	@grep -E '^FAIL: partial: u_partition_0/.*GCLK' $(PLANTED)/power.log \
	  || { echo "power-negative: the unannotated root gate passed"; exit 1; }
	@$(call expect_failure,limits,$(POWER_ENV) PARTIAL_LIMIT=30 RESULT=$(PLANTED)/power_limits.txt \
	  $(call pnr_run,scripts/power.tcl,$(PLANTED)/power_limits.log),partial load is .* over 30)
	@$(call expect_failure,missing,$(POWER_ENV) POWER_RUNS="workload partial" \
	  $(call pnr_run,scripts/power.tcl,$(PLANTED)/power_missing.log),no activity of the idle run)
	@$(call expect_failure,sram,$(PYTHON) scripts/sram_enables.py --rtl $(PLANTED)/sram_enables.log \
	  --netlist $(POWER)/workload.log,without an access)
	@$(call expect_failure,sram_pins,$(PYTHON) scripts/sram_enables.py --rtl $(POWER)/sram_enables.log \
	  --netlist $(POWER)/idle.log,at the macro pins for)
	@$(call expect_failure,vt,$(PYTHON) scripts/vt_mix.py --part-def $(PART)/6_final.def \
	  --engine-def $(TOP_LAYOUT)/6_final.def --lef $(CELL_LEFS) $(MACRO_LEFS) $(ABSTRACT)/obe_partition.lef \
	  --slvt-limit 1 --channel-limit 9,SLVT is .* over 1)
	@echo "power-negative: every planted fault failed"
