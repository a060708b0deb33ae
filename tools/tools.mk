# Synthesis, simulation and equivalence tools

SYNTH ?= gatesyn
SIM ?= poppy
EQUIV ?= eqcheck

BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

.PHONY: synth synth-obe_partition synth-obe_engine equiv equiv-obe_partition equiv-obe_engine \
  synth-walk-contexts tools-force
tools-force: ;

# Sources
# The file list is the one the bench uses, from the engine's design description once it exists.
DESIGN_JSON := designs/obe_engine.json
RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),\
  $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),\
  $(sort $(wildcard rtl/*.sv)))

# Slow-corner Liberty, LVT first, macros last
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Levels
# A level is named by its build folder, which maps to a top module. The engine sees the partition as a hardened
# block.
SYNTH_SCRIPT := tools/synth.tcl
LEVEL_TOP_obe_partition := obe_partition
LEVEL_TOP_obe_engine := obe_engine
SYNTH_BLACKBOXES_obe_partition :=
SYNTH_BLACKBOXES_obe_engine := obe_partition
level_rtl = $(or $(RTL_FILES_$(1)),$(RTL_FILES))
level_sdc = $(or $(SYNTH_SDC_$(1)),constraints/$(LEVEL_TOP_$(1)).func.sdc)

synth: synth-obe_partition synth-obe_engine
synth-obe_partition: $(BUILD)/obe_partition/1_synth.v
synth-obe_engine: $(BUILD)/obe_engine/1_synth.v

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so later stages ignore file dates.
# $(1): stamp, $(2): files, $(3): further words that count
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

WALK_CONTEXTS_STUDY ?= 12 14 16
SYNTH_NETLISTS := $(BUILD)/obe_partition/1_synth.v $(BUILD)/obe_engine/1_synth.v \
  $(foreach contexts,$(WALK_CONTEXTS_STUDY),$(BUILD)/synth/walk_$(contexts)/obe_partition/1_synth.v)
SYNTH_STAMPS := $(SYNTH_NETLISTS:%/1_synth.v=%/synth.sha)

$(SYNTH_STAMPS): %/synth.sha: tools-force
	$(call content_stamp,$@,$(call level_rtl,$(notdir $*)) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(call level_sdc,$(notdir $*)) $(SYNTH_LIBS),\
	  $(notdir $*) $(SYNTH_BLACKBOXES_$(notdir $*)) $(SYNTH_PARAMETERS) CORE_PERIOD=$(CORE_PERIOD) $(shell $(SYNTH) --version))

# Synthesis
# Each level is built alone at the slow corner against its functional constraints. A read past the end of an array
# (SV-276) is x in simulation and any value in the netlist, so it is repeated at the end for the equivalence job.
$(SYNTH_NETLISTS): %/1_synth.v: %/synth.sha
	@echo "synth: $(notdir $*) from $(words $(call level_rtl,$(notdir $*))) files $(SYNTH_PARAMETERS)"
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_RTL="$(call level_rtl,$(notdir $*))" \
	  SYNTH_SDC=$(call level_sdc,$(notdir $*)) \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(notdir $*))" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(SYNTH) --run-record $(@D)/synth_run.json $(SYNTH_SCRIPT) $(LEVEL_TOP_$(notdir $*)) $(@D) > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/synth.log; echo "synth: $(notdir $*) failed, see $(@D)/synth.log"; exit 1; }
	@grep -E '^(synth:|Note: \[FLOW-04[0-6]\]|Warning)' $(@D)/synth.log || true
	@cat $(@D)/synth_counts.txt
	@if grep -q '^Warning: \[SV-276\]' $(@D)/synth.log; then \
	  echo "synth: $(notdir $*) reads past the end of an array (SV-276), check the equivalence job"; fi

# Walk context sizing
# Synthesis alone may override WALK_CONTEXTS, to size the partition. The bench never does.
WALK_NETLISTS := $(foreach contexts,$(WALK_CONTEXTS_STUDY),$(BUILD)/synth/walk_$(contexts)/obe_partition/1_synth.v)
$(foreach contexts,$(WALK_CONTEXTS_STUDY),$(eval $(BUILD)/synth/walk_$(contexts)/obe_partition/synth.sha \
  $(BUILD)/synth/walk_$(contexts)/obe_partition/1_synth.v: SYNTH_PARAMETERS = WALK_CONTEXTS=$(contexts)))

synth-walk-contexts: $(WALK_NETLISTS)
	@for netlist in $(WALK_NETLISTS); do \
	  echo "$$netlist"; grep -E '^(flop|buffer|inverter|logic|macro|all|worst)' $$(dirname $$netlist)/synth_counts.txt; \
	done

# Equivalence
# eqcheck refuses inputs behind a link or in its own folder, so each job runs in the real build folder with its
# inputs one folder below. EQUIV_SCAN=1 holds scan_en low and leaves the scan outputs out, for netlists after scan.
equiv: equiv-obe_partition equiv-obe_engine
equiv-obe_partition: $(BUILD)/obe_partition/equiv/pass
equiv-obe_engine: $(BUILD)/obe_engine/equiv/pass

EQUIV_NETLIST_obe_partition ?= $(BUILD)/obe_partition/1_synth.v
EQUIV_NETLIST_obe_engine ?= $(BUILD)/obe_engine/1_synth.v
EQUIV_SCAN ?= 0
EQUIV_WALL_SECONDS ?= 3600
EQUIV_THREADS ?= $(THREADS)

empty :=
space := $(empty) $(empty)
comma := ,
scan_words = $(if $(filter 1,$(EQUIV_SCAN)),$(1),$(2))

# One job: a reference of the RTL files, a copy of the netlist and the synthesis stages go to FOLDER/in/, and the
# job runs in FOLDER; exits 1 unless the tool proves the two equal
# $(1): level, $(2): netlist, $(3): RTL files, $(4): folder, $(5): 1 for a netlist with scan chains, $(6): stages
equiv_job = rm -rf $(4)/in && mkdir -p $(4)/in && \
  echo "equiv: $(1) reference from $$(ls -d $(3) | wc -l) files" && \
  { $(SYNTH) ref --top $(LEVEL_TOP_$(1)) $(addprefix --lib ,$(SYNTH_LIBS)) \
      $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) $(if $(filter 1,$(5)),--remove-port scan_out) \
      --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(3) > $(4)/ref.log 2>&1 \
      || { tail -n 20 $(4)/ref.log; exit 1; }; } && \
  $(PYTHON) tools/equiv_ports.py $(2) $(4)/in/netlist.v $(if $(filter 1,$(5)),--drop-output scan_out) && \
  if [ -d $(6) ]; then cp -r $(6) $(4)/in/stages; else mkdir $(4)/in/stages; fi && \
  golden_x=free && \
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(4)/in/ref.findings; then golden_x=dont_care; fi && \
  sed -e 's|@TOP@|$(LEVEL_TOP_$(1))|g' -e "s|@GOLDEN_X@|$$golden_x|" \
    -e "s|@LIBS@|'$(subst $(space),'$(comma)$(space)',$(strip $(SYNTH_LIBS)))'|" \
    -e '$(if $(filter 1,$(5)),s|@CONSTANTS@|constants: {scan_en: 0}|,/@CONSTANTS@/d)' \
    -e 's|@WALL@|$(EQUIV_WALL_SECONDS)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
    tools/equiv.job.in > $(4)/job.yaml && \
  cd "$$(realpath $(4))" && echo "equiv: $(1) running $(EQUIV) in $$PWD" && \
  { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 5 eqcheck.out; \
    if [ $$status -ne 0 ]; then echo "equiv: $(1) FAIL (exit $$status)"; exit 1; fi; }

# $(1): level
define equiv_level
$(BUILD)/$(1)/equiv.sha: $(EQUIV_NETLIST_$(1)) tools-force
	$$(call content_stamp,$$@,$(call level_rtl,$(1)) $(EQUIV_NETLIST_$(1)) tools/equiv.job.in tools/equiv_ports.py \
	  tools/tools.mk,\
	  $(1) $(SYNTH_BLACKBOXES_$(1)) scan=$(EQUIV_SCAN) $(EQUIV_WALL_SECONDS) $$(shell $(EQUIV) --version))

$(BUILD)/$(1)/equiv/pass: $(BUILD)/$(1)/equiv.sha
	@rm -f $$@
	@$$(call equiv_job,$(1),$(EQUIV_NETLIST_$(1)),$(call level_rtl,$(1)),$$(@D),$(EQUIV_SCAN),$(BUILD)/$(1)/stages)
	@touch $$@
	@echo "equiv: $(1) PASS"
endef

$(foreach level,obe_partition obe_engine,$(eval $(call equiv_level,$(level))))

include tools/breakdown.mk
