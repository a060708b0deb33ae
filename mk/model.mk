# Murphi protocol models

MODEL_BUILD := $(BUILD)/model
MODEL_CC := cc -O2 -mcx16
MODEL_TIME := 300

# Plan runs, each of which must pass
MODEL_PLAN := credit_link

# Fault runs and the property each one must break
credit_link_fault1 := dispatch credit reaches a stopped top clock
credit_link_fault2 := result credits never exceed the merge queue
credit_link_fault3 := dispatch beat sent into a partition in reset or initialisation
credit_link_fault4 := no dispatch beat or credit lost or duplicated
credit_link_fault5 := dispatch credits never exceed the intake queue
credit_link_fault6 := dispatch beat reaches a stopped partition clock
MODEL_FAULTS := $(addprefix credit_link_fault,1 2 3 4 5 6)

.PHONY: model-tools
model-tools:
	@command -v rumur >/dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }

# Write a fault variant of a model
$(MODEL_BUILD)/credit_link_fault%.m: model/credit_link.m
	@mkdir -p $(@D)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

$(MODEL_BUILD)/partition_pipeline_fault%.m: model/partition_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

# Translate and compile
$(MODEL_BUILD)/%.c: model/%.m | model-tools
	@mkdir -p $(@D)
	rumur --quiet --threads 2 --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur --quiet --threads 2 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Run a verifier within the time limit and report its result
# A fault run passes only when its verifier stops on the property named for it.
model-run-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@timeout $(MODEL_TIME) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIME) s"; exit 1; fi; \
	if [ -z "$($*)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    grep -A3 'error trace for' $(MODEL_BUILD)/$*.log; echo "model: $* FAILED"; exit 1; fi; \
	  echo "model: $* passed, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$*.log)"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -q '$($*)' $(MODEL_BUILD)/$*.log; then \
	    echo "model: $* did not break '$($*)'"; exit 1; fi; \
	  echo "model: $* broke '$($*)' as it must"; \
	fi

MODEL_OUTPUTS := $(foreach name,$(MODEL_PLAN) $(MODEL_FAULTS),$(addprefix $(MODEL_BUILD)/$(name),.c .verifier))
.SECONDARY: $(MODEL_OUTPUTS) $(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_FAULTS)))

model: $(addprefix model-run-,$(MODEL_PLAN) $(MODEL_FAULTS))
