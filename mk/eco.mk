# Release 1.1 sources and checks

ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SRC := $(BUILD)/eco/src
ECO_SOURCES_STAMP := $(BUILD)/eco/src.sha
ECO_ENGINE := $(BUILD)/obe_engine_eco

.PHONY: eco-sources eco-patch equiv-obe_engine_eco-final signoff-checks-eco

# Patched copy of rtl/ and tb/
# A link in place of the copy is a working tree of the release, so it is used as it is and never written. The copy is
# patched aside and only the files whose content differs are moved in, so that their dates follow their content.
eco-sources: $(ECO_SOURCES_STAMP)

eco-patch:
	@if [ -L $(ECO_SRC) ]; then \
	  echo "eco: $(ECO_SRC) is a link to $$(readlink $(ECO_SRC)), used as it is"; \
	  test -d $(ECO_SRC)/rtl -a -d $(ECO_SRC)/tb || { echo "eco: no rtl/ and tb/ behind the link $(ECO_SRC)"; exit 1; }; \
	else \
	  test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }; \
	  rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r rtl tb $(ECO_SRC).new/ || exit 1; \
	  for patch in $(abspath $(ECO_PATCHES)); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i $$patch \
	      || { echo "eco: $$patch does not apply to rtl/ and tb/, see $(ECO_SRC).new"; exit 1; }; \
	  done; \
	  mkdir -p $(ECO_SRC) && rsync --recursive --checksum --delete $(ECO_SRC).new/ $(ECO_SRC)/ \
	    && rm -rf $(ECO_SRC).new; \
	fi

# Stamp the sources by content
ECO_SOURCE_FILES = $(shell find -L $(ECO_SRC)/rtl $(ECO_SRC)/tb -type f 2>/dev/null | LC_ALL=C sort)
$(ECO_SOURCES_STAMP): eco-patch
	@test -n "$(ECO_SOURCE_FILES)" || { echo "eco: no sources in $(ECO_SRC)"; exit 1; }
	$(call content_stamp,$@,$(ECO_SOURCE_FILES),$(notdir $(ECO_PATCHES)))

# Synthesis and its proof read the patched top
$(ECO_ENGINE)/synth.sha $(ECO_ENGINE)/equiv.sha: $(ECO_SOURCES_STAMP)

# Prove the final netlist, with the stitched scan chains held off
equiv-obe_engine_eco-final:
	$(MAKE) --no-print-directory equiv-obe_engine_eco EQUIV_NETLIST_obe_engine_eco=$(EQUIV_FINAL_obe_engine_eco) \
	  EQUIV_SCAN=1

# Functional constraints of the top, which read the engine's first
ECO_FUNC_SDC := constraints/obe_engine_eco.func.sdc

# Own checks on the release-1.1 top
# Each runs in a make of its own on the ECO's views and the patched sources, with its outputs in folders of their
# own. The partition's views and RTL stay those of release 1.0.
ECO_CHECKS := flat-timing power power-tt power-negative ir-engine scan-shift scan-shift-negative reset-xcheck \
  reset-xcheck-negative bench-gating
ECO_CHECK_SETTINGS = TOP_LAYOUT=$(ECO_ENGINE) TOP_SPEF=$(ECO_ENGINE)/6_final.spef TOP_SDC=$(ECO_FUNC_SDC) \
  TOP_SUMMARY=$(ECO_ENGINE)/reports/eco_summary.rpt TOP_STITCH_LOG=$(ECO_ENGINE)/logs/5_eco.log RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb \
  BENCH_DESIGN=designs/obe_engine_eco.json FLAT=$(BUILD)/flat_eco POWER=$(BUILD)/power_eco IR=$(BUILD)/ir_eco \
  SCAN_DIR=$(BUILD)/scan_eco XCHECK_DIR=$(BUILD)/xcheck_eco GATING_DIR=$(BUILD)/gating_eco

.PHONY: $(ECO_CHECKS:%=%-eco)
$(ECO_CHECKS:%=%-eco): %-eco: $(ECO_SOURCES_STAMP) $(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory $* $(ECO_CHECK_SETTINGS)

signoff-checks-eco: $(ECO_SOURCES_STAMP) $(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory signoff-checks $(ECO_CHECK_SETTINGS)
