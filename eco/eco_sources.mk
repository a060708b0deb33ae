# Release 1.4 sources

ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SRC := $(BUILD)/eco/src
ECO_SOURCES_STAMP := $(BUILD)/eco/src.sha
ECO_SOURCE_DIRS := rtl tb model

.PHONY: eco-sources eco-patch eco-bench-negative

# Patched copy of rtl/, tb/ and model/
# A link in place of the copy is a working tree of the release, so it is used as it is and never written. The copy is
# patched aside and only the files whose content differs are moved in, so that their dates follow their content.
eco-sources: $(ECO_SOURCES_STAMP)

eco-patch:
	@if [ -L $(ECO_SRC) ]; then \
	  echo "eco: $(ECO_SRC) is a link to $$(readlink $(ECO_SRC)), used as it is"; \
	  for dir in $(ECO_SOURCE_DIRS); do \
	    test -d $(ECO_SRC)/$$dir || { echo "eco: no $$dir/ behind the link $(ECO_SRC)"; exit 1; }; \
	  done; \
	else \
	  test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }; \
	  rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r $(ECO_SOURCE_DIRS) $(ECO_SRC).new/ || exit 1; \
	  for patch in $(abspath $(ECO_PATCHES)); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i $$patch \
	      || { echo "eco: $$patch does not apply to $(ECO_SOURCE_DIRS), see $(ECO_SRC).new"; exit 1; }; \
	  done; \
	  find $(ECO_SRC).new -name __pycache__ -prune -exec rm -rf {} +; \
	  mkdir -p $(ECO_SRC) && rsync --recursive --checksum --delete $(ECO_SRC).new/ $(ECO_SRC)/ \
	    && rm -rf $(ECO_SRC).new; \
	fi

# Stamp the sources by content
ECO_SOURCE_FILES = $(shell find -L $(addprefix $(ECO_SRC)/,$(ECO_SOURCE_DIRS)) -type f -not -path '*/__pycache__/*' \
  2>/dev/null | LC_ALL=C sort)
$(ECO_SOURCES_STAMP): eco-patch
	@test -n "$(ECO_SOURCE_FILES)" || { echo "eco: no sources in $(ECO_SRC)"; exit 1; }
	$(call content_stamp,$@,$(ECO_SOURCE_FILES),$(notdir $(ECO_PATCHES)))

# Swapped engine tag bits
# The fault is planted in a copy of the release's patches, so the sources are built from it as eco-sources builds
# them. Runs at engine numbers whose two swapped bits differ must fail on the tag, and nothing else may fail.
ECO_NEGATIVE := $(BUILD)/eco/negative
ECO_NEGATIVE_FAULT := tests/faults/tob_tag_swapped.patch
ECO_NEGATIVE_RUNS := test=workload,seed=1,engine=10 test=ring,seed=8,engine=15,second_engine=10
ECO_NEGATIVE_TOP := obe_engine_tb

eco-bench-negative: $(ECO_SOURCES_STAMP)
	@test -f "$(BENCH_CELLS)" || { echo "missing clock gate model $(BENCH_CELLS) (is FLOW_HOME set?)"; exit 1; }
	rm -rf $(ECO_NEGATIVE) && mkdir -p $(ECO_NEGATIVE)/tree $(ECO_NEGATIVE)/sim
	cp -r eco $(ECO_NEGATIVE)/tree/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_NEGATIVE)/tree -i $(abspath $(ECO_NEGATIVE_FAULT))
	$(MAKE) --no-print-directory eco-patch ECO_SRC=$(ECO_NEGATIVE)/src \
	  ECO_PATCHES="$$(echo $(ECO_NEGATIVE)/tree/eco/*.patch)"
	@! diff -q $(ECO_SRC)/rtl/tob_tx.sv $(ECO_NEGATIVE)/src/rtl/tob_tx.sv > /dev/null \
	  || { echo "negative test: FAIL (the fault left rtl/tob_tx.sv as released)"; exit 1; }
	diff $(ECO_SRC)/rtl/tob_tx.sv $(ECO_NEGATIVE)/src/rtl/tob_tx.sv | grep '^[<>]' | sed 's/^/  /'
	verilator --binary --timing -Wno-fatal -j 2 --top-module $(ECO_NEGATIVE_TOP) -Mdir $(ECO_NEGATIVE)/sim \
	  $(BENCH_MODELS) $(BENCH_CELLS) $(ECO_NEGATIVE)/src/rtl/*.sv \
	  $(ECO_NEGATIVE)/src/tb/obe_tb_pkg.sv $(ECO_NEGATIVE)/src/tb/obe_engine_tb.sv > $(ECO_NEGATIVE)/sim/build.log 2>&1 \
	  || { tail -n 30 $(ECO_NEGATIVE)/sim/build.log; echo "negative test: FAIL (the bench did not build)"; exit 1; }
	@failed=0; \
	for run in $(ECO_NEGATIVE_RUNS); do \
	  args=$$(echo "$$run" | sed 's/^/+/; s/,/ +/g'); \
	  log=$(ECO_NEGATIVE)/$$(echo "$$run" | tr '=,' '_-').log; \
	  timeout 120 $(ECO_NEGATIVE)/sim/V$(ECO_NEGATIVE_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  tags=$$(grep -c '^ERROR.*engine tag' $$log); \
	  grep -m 2 '^ERROR' $$log | cut -c 1-160 | sed 's/^/  /'; \
	  if [ $$status -ge 124 ] || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$run: passed or did not finish (exit $$status), $$log"; failed=1; \
	  elif [ $$tags -eq 0 ]; then \
	    echo "$$run: failed, but not on the engine tag, $$log"; failed=1; \
	  elif grep '^ERROR' $$log | grep -v -q 'engine tag\|beats never left'; then \
	    echo "$$run: failed on more than the engine tag, $$log"; failed=1; \
	  else \
	    echo "$$run: failed on the engine tag as it must ($$tags tag errors reported)"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "negative test: FAIL"; exit 1; fi; \
	echo "negative test: pass (swapped tag bits failed the bench)"
