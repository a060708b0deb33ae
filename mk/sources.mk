# Bench sources of the engine

# The locked benches check a top-of-book beat without the engine field, so both levels are tested from a copy of
# tb/ and model/ with the field's checks patched in. The copy is patched aside and only the files whose content
# differs are moved in, so that their dates follow their content.
BENCH_PATCHES ?= $(sort $(wildcard tests/bench/*.patch))
SRC := $(BUILD)/src
SOURCES_STAMP := $(BUILD)/src.sha
SOURCE_DIRS := tb model

.PHONY: bench-sources bench-sources-patch tag-bench-negative

bench-sources: $(SOURCES_STAMP)

# Patch the copy
bench-sources-patch:
	@test -n "$(BENCH_PATCHES)" || { echo "sources: no patch in tests/bench/"; exit 1; }
	@rm -rf $(SRC).new && mkdir -p $(SRC).new && cp -r $(SOURCE_DIRS) $(SRC).new/
	@for patch in $(abspath $(BENCH_PATCHES)); do \
	  echo "sources: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(SRC).new -i $$patch > /dev/null \
	    || { echo "sources: $$patch does not apply to $(SOURCE_DIRS), see $(SRC).new"; exit 1; }; \
	done
	@find $(SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@mkdir -p $(SRC) && rsync --recursive --checksum --delete $(SRC).new/ $(SRC)/ && rm -rf $(SRC).new

# Stamp the copy by content
SOURCE_FILES = $(shell find $(addprefix $(SRC)/,$(SOURCE_DIRS)) -type f -not -path '*/__pycache__/*' 2>/dev/null \
  | LC_ALL=C sort)
$(SOURCES_STAMP): bench-sources-patch
	@test -n "$(SOURCE_FILES)" || { echo "sources: no sources in $(SRC)"; exit 1; }
	$(call content_stamp,$@,$(SOURCE_FILES),$(notdir $(BENCH_PATCHES)))

# Swapped engine tag bits
# Runs at engine numbers whose two swapped bits differ must fail on the tag, and nothing else may fail.
TAG_NEGATIVE := $(BUILD)/tag_negative
TAG_NEGATIVE_FAULT := tests/faults/tob_tag_swapped.patch
TAG_NEGATIVE_RUNS := test=workload,seed=1,engine=10 test=ring,seed=8,engine=15,second_engine=10
TAG_NEGATIVE_TOP := obe_engine_tb

tag-bench-negative: $(SOURCES_STAMP)
	@test -f "$(BENCH_CELLS)" || { echo "missing clock gate model $(BENCH_CELLS) (is FLOW_HOME set?)"; exit 1; }
	rm -rf $(TAG_NEGATIVE) && mkdir -p $(TAG_NEGATIVE)/sim
	cp -r rtl $(TAG_NEGATIVE)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(TAG_NEGATIVE) -i $(abspath $(TAG_NEGATIVE_FAULT))
	@! diff -q rtl/tob_tx.sv $(TAG_NEGATIVE)/rtl/tob_tx.sv > /dev/null \
	  || { echo "negative test: FAIL (the fault left rtl/tob_tx.sv as it is)"; exit 1; }
	diff rtl/tob_tx.sv $(TAG_NEGATIVE)/rtl/tob_tx.sv | grep '^[<>]' | sed 's/^/  /'
	verilator --binary --timing -Wno-fatal -j 2 --top-module $(TAG_NEGATIVE_TOP) -Mdir $(TAG_NEGATIVE)/sim \
	  $(BENCH_MODELS) $(BENCH_CELLS) $(TAG_NEGATIVE)/rtl/*.sv \
	  $(SRC)/tb/obe_tb_pkg.sv $(SRC)/tb/obe_engine_tb.sv > $(TAG_NEGATIVE)/sim/build.log 2>&1 \
	  || { tail -n 30 $(TAG_NEGATIVE)/sim/build.log; echo "negative test: FAIL (the bench did not build)"; exit 1; }
	@failed=0; \
	for run in $(TAG_NEGATIVE_RUNS); do \
	  args=$$(echo "$$run" | sed 's/^/+/; s/,/ +/g'); \
	  log=$(TAG_NEGATIVE)/$$(echo "$$run" | tr '=,' '_-').log; \
	  timeout 120 $(TAG_NEGATIVE)/sim/V$(TAG_NEGATIVE_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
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
