# Synthesis and equivalence of release 1.4's engine, from the patched copy of the sources

ECO_DESIGN_JSON := designs/obe_engine_eco.json
RTL_FILES_obe_engine_eco = $(if $(wildcard $(ECO_DESIGN_JSON)),$(patsubst build/%,$(BUILD)/%,\
  $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))))
LEVEL_TOP_obe_engine_eco := obe_engine
SYNTH_BLACKBOXES_obe_engine_eco := obe_partition
ECO_SYNTH := $(BUILD)/obe_engine_eco

.PHONY: synth-obe_engine_eco equiv-obe_engine_eco
synth-obe_engine_eco: $(ECO_SYNTH)/1_synth.v
equiv-obe_engine_eco: $(ECO_SYNTH)/equiv/pass

# The stamp reads the copy only once it is patched
$(ECO_SYNTH)/synth.sha: tools-force $(ECO_SOURCES_STAMP)
	$(call content_stamp,$@,$(call level_rtl,obe_engine_eco) $(SYNTH_SCRIPT) tools/tools.mk tools/eco.mk \
	  $(call level_sdc,obe_engine_eco) $(SYNTH_LIBS),\
	  obe_engine_eco $(SYNTH_BLACKBOXES_obe_engine_eco) CORE_PERIOD=$(CORE_PERIOD) $(shell $(SYNTH) --version))

$(ECO_SYNTH)/1_synth.v: $(ECO_SYNTH)/synth.sha
	@echo "synth: obe_engine_eco from $(words $(call level_rtl,obe_engine_eco)) files"
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_RTL="$(call level_rtl,obe_engine_eco)" \
	  SYNTH_SDC=$(call level_sdc,obe_engine_eco) SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_obe_engine_eco)" SYNTH_PARAMETERS= \
	  $(SYNTH) --run-record $(@D)/synth_run.json $(SYNTH_SCRIPT) obe_engine $(@D) > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/synth.log; echo "synth: obe_engine_eco failed, see $(@D)/synth.log"; exit 1; }
	@grep -E '^(synth:|Warning)' $(@D)/synth.log || true
	@cat $(@D)/synth_counts.txt

# The resynthesised netlist by default; the final one with EQUIV_NETLIST_obe_engine_eco=$(ECO_SYNTH)/6_final.v EQUIV_SCAN=1
EQUIV_NETLIST_obe_engine_eco ?= $(ECO_SYNTH)/1_synth.v
$(eval $(call equiv_level,obe_engine_eco))

# The final netlist must differ from release 1.3's RTL
# The job is the equivalence of the final netlist with rtl/ as it is, and it must end NOT-EQUIVALENT.
.PHONY: equiv-obe_engine_eco-release
equiv-obe_engine_eco-release: $(ECO_SYNTH)/6_final.v
	@rm -rf $(ECO_SYNTH)/equiv_release
	@if ( $(call equiv_job,obe_engine,$(ECO_SYNTH)/6_final.v,$(call level_rtl,obe_engine),$(ECO_SYNTH)/equiv_release,1,$(BUILD)/obe_engine/stages) ); then \
	  echo "equiv: the ECO's netlist equals release 1.3's RTL, which the tag must change"; exit 1; fi
	@grep -q NOT-EQUIVALENT $(ECO_SYNTH)/equiv_release/eqcheck.out \
	  || { echo "equiv: the job failed without a NOT-EQUIVALENT verdict"; tail -n 5 $(ECO_SYNTH)/equiv_release/eqcheck.out; exit 1; }
	@grep -m 3 -E 'tob_tdata|NOT-EQUIVALENT' $(ECO_SYNTH)/equiv_release/eqcheck.out
	@echo "equiv: the ECO's netlist differs from release 1.3's RTL, as it must"
