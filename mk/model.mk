# Murphi protocol models

MODEL_BUILD := $(BUILD)/model
MODEL_CC := cc -O2 -mcx16
MODEL_TIME := 300
MODEL_FLAGS := --quiet --pack-state off

# Plan runs, each of which must pass
# The contention run of the pipeline model is written from the model, as the
# variants are, and takes two threads as the other plan runs do.
MODEL_PLAN := credit_link partition_pipeline
MODEL_PLAN_WRITTEN := partition_pipeline_contention
partition_pipeline_contention_threads := 2

# Variant runs and the property each one must break
credit_link_variant1 := dispatch credit reaches a stopped top clock
credit_link_variant2 := result credits never exceed the merge queue
credit_link_variant3 := dispatch beat sent into a partition in reset or initialisation
credit_link_variant4 := no dispatch beat or credit lost or duplicated
credit_link_variant5 := dispatch credits never exceed the intake queue
credit_link_variant6 := dispatch beat reaches a stopped partition clock
credit_link_variant7 := both links drain with every credit returned
partition_pipeline_variant1 := every node is in exactly one list or the free list
partition_pipeline_variant2 := every node is in exactly one list or the free list
partition_pipeline_variant4 := modify finds its level
partition_pipeline_variant5 := push into a full prefetch buffer
partition_pipeline_variant6 := refill read returns to a full prefetch buffer
partition_pipeline_variant9 := deadlock
# These three need the reads of other series to reach their case
partition_pipeline_contention_variant3 := a node read returns the youngest write
partition_pipeline_contention_variant7 := no write queue overflows
partition_pipeline_contention_variant8 := a refill read returns the youngest write

# Variant 7 of the links stops moving, so the stuttering check is turned off
# to let the liveness property report it.
credit_link_variant7_flags := --deadlock-detection off

MODEL_VARIANTS := $(addprefix credit_link_variant,1 2 3 4 5 6 7) \
	$(addprefix partition_pipeline_variant,1 2 4 5 6 9) \
	$(addprefix partition_pipeline_contention_variant,3 7 8)

MODEL_WRITTEN := $(MODEL_PLAN_WRITTEN) $(MODEL_VARIANTS)
MODEL_OUTPUTS := $(foreach name,$(MODEL_PLAN) $(MODEL_WRITTEN),$(addprefix $(MODEL_BUILD)/$(name),.c .verifier))
.SECONDARY: $(MODEL_OUTPUTS) $(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_WRITTEN)))

.PHONY: model-tools
model-tools:
	@command -v rumur >/dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }

# Write a variant of a model
$(MODEL_BUILD)/credit_link_variant%.m: model/credit_link.m
	@mkdir -p $(@D)
	sed 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@
	grep -q '^  VARIANT : $*;' $@

$(MODEL_BUILD)/partition_pipeline_variant%.m: model/partition_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@
	grep -q '^  VARIANT : $*;' $@

$(MODEL_BUILD)/partition_pipeline_contention.m: model/partition_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  CONTENTION : 0;/  CONTENTION : 1;/' $< > $@
	grep -q '^  CONTENTION : 1;' $@

$(MODEL_BUILD)/partition_pipeline_contention_variant%.m: model/partition_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  CONTENTION : 0;/  CONTENTION : 1;/' -e 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@
	grep -q '^  CONTENTION : 1;' $@
	grep -q '^  VARIANT : $*;' $@

# Translate and compile
# Plan runs use 2 threads. Variant runs use one, so that the search and the
# first property it breaks are the same on every run.
$(MODEL_BUILD)/%.c: model/%.m | model-tools
	@mkdir -p $(@D)
	rumur $(MODEL_FLAGS) --threads 2 --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur $(MODEL_FLAGS) $($*_flags) --threads $(or $($*_threads),1) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Run a verifier within the time limit and report its result
# A variant run passes only when its verifier stops on the property named for it.
model-run-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIME) s"; exit 1; fi; \
	if [ -z "$($*)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    grep -A3 'error trace for' $(MODEL_BUILD)/$*.log; echo "model: $* FAILED"; exit 1; fi; \
	  echo "model: $* passed, $$(grep -o '[0-9]* states,' $(MODEL_BUILD)/$*.log | tail -1 | tr -d ,) in $$seconds s"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -q '$($*)' $(MODEL_BUILD)/$*.log; then \
	    echo "model: $* did not break '$($*)'"; exit 1; fi; \
	  echo "model: $* broke '$($*)' as it must"; \
	fi

model: $(addprefix model-run-,$(MODEL_PLAN) $(MODEL_PLAN_WRITTEN) $(MODEL_VARIANTS))
