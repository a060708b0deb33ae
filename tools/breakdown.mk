# Area breakdown by module

BREAKDOWN := $(BUILD)/breakdown
BREAKDOWN_SDC := constraints/breakdown.sdc
BREAKDOWN_GROUPS := scripts/walk_context_groups.txt scripts/context_table_selects.txt

.PHONY: breakdown

# Modules of each level
# $(1): level, $(2): folder, $(3): module, $(4): instances in the level, $(5): black boxes, $(6): parameters
define breakdown_module
BREAKDOWN_ENTRIES_$(1) += $(BREAKDOWN)/$(1)/$(2):$(4)
$(BREAKDOWN)/$(1)/$(2)/1_synth.v: BREAKDOWN_TOP := $(3)
$(BREAKDOWN)/$(1)/$(2)/1_synth.v: BREAKDOWN_BOXES := $(5)
$(BREAKDOWN)/$(1)/$(2)/1_synth.v: BREAKDOWN_PARAMETERS := $(6)
$(BREAKDOWN)/$(1)/$(2)/1_synth.v: BREAKDOWN_RTL := $(call level_rtl,$(1))
endef

PARTITION_PARTS := clock_reset_control book_init intake header_store node_store forward_unit free_list \
  context_table commit_unit result_tx ring_node
ENGINE_PARTS := clock_reset_control feed_rx dispatch merge tob_store tob_tx top_counters ring_node obe_partition
# The partition's ring node identity is 32'h0B10_0000 + (12 << 8)
PARTITION_IDENTITY := 185601024

$(eval $(call breakdown_module,obe_partition,obe_partition,obe_partition,1,$(PARTITION_PARTS),WALK_CONTEXTS=12))
$(eval $(call breakdown_module,obe_partition,clock_reset_control,clock_reset_control,1))
$(eval $(call breakdown_module,obe_partition,book_init,book_init,1))
$(eval $(call breakdown_module,obe_partition,intake,intake,1))
$(eval $(call breakdown_module,obe_partition,header_store,header_store,1,,WALK_CONTEXTS=12))
$(eval $(call breakdown_module,obe_partition,node_store,node_store,1,,DEPTH=3))
$(eval $(call breakdown_module,obe_partition,forward_unit,forward_unit,1,,DEPTH=3))
$(eval $(call breakdown_module,obe_partition,free_list,free_list,1))
$(eval $(call breakdown_module,obe_partition,context_table,context_table,1,walk_context age_order,WALK_CONTEXTS=12))
$(eval $(call breakdown_module,obe_partition,age_order,age_order,1,,COUNT=13 RESOURCES=8))
$(eval $(call breakdown_module,obe_partition,walk_context,walk_context,12))
$(eval $(call breakdown_module,obe_partition,commit_unit,commit_unit,1,,WALK_CONTEXTS=12 DEPTH=3))
$(eval $(call breakdown_module,obe_partition,result_tx,result_tx,1))
$(eval $(call breakdown_module,obe_partition,ring_node,ring_node,1,,COUNTERS=11 IDENTITY=$(PARTITION_IDENTITY) TOP=0))

$(eval $(call breakdown_module,obe_engine,obe_engine,obe_engine,1,$(ENGINE_PARTS)))
$(eval $(call breakdown_module,obe_engine,clock_reset_control,clock_reset_control,1))
$(eval $(call breakdown_module,obe_engine,feed_rx,feed_rx,1))
$(eval $(call breakdown_module,obe_engine,dispatch,dispatch,1))
$(eval $(call breakdown_module,obe_engine,merge,merge,1,result_queue))
$(eval $(call breakdown_module,obe_engine,result_queue,result_queue,4,,WIDTH=105 DEPTH=8 KEY_WIDTH=7))
$(eval $(call breakdown_module,obe_engine,tob_store,tob_store,1))
$(eval $(call breakdown_module,obe_engine,tob_tx,tob_tx,1))
$(eval $(call breakdown_module,obe_engine,top_counters,top_counters,1))
$(eval $(call breakdown_module,obe_engine,ring_node,ring_node,1,,TOP=1))

# Context table and age order at 8 and 16 contexts, for the slope per context
$(eval $(call breakdown_module,study,context_table_8,context_table,1,walk_context age_order,WALK_CONTEXTS=8))
$(eval $(call breakdown_module,study,context_table_16,context_table,1,walk_context age_order,WALK_CONTEXTS=16))
$(eval $(call breakdown_module,study,age_order_8,age_order,1,,COUNT=9 RESOURCES=8))
$(eval $(call breakdown_module,study,age_order_16,age_order,1,,COUNT=17 RESOURCES=8))

BREAKDOWN_NETLISTS := $(foreach level,obe_partition obe_engine study,\
  $(foreach entry,$(BREAKDOWN_ENTRIES_$(level)),$(firstword $(subst :, ,$(entry)))/1_synth.v))

# Synthesize one module as its level is synthesized, with its parts as black boxes
$(BREAKDOWN_NETLISTS): $(SYNTH_SCRIPT) $(BREAKDOWN_SDC) tools/breakdown.mk
$(BREAKDOWN_NETLISTS): %/1_synth.v:
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_RTL="$(BREAKDOWN_RTL)" SYNTH_SDC=$(BREAKDOWN_SDC) \
	  SYNTH_BLACKBOXES="$(BREAKDOWN_BOXES)" SYNTH_PARAMETERS="$(BREAKDOWN_PARAMETERS)" \
	  $(SYNTH) $(SYNTH_SCRIPT) $(BREAKDOWN_TOP) $(@D) > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/synth.log; echo "breakdown: $* failed, see $(@D)/synth.log"; exit 1; }
	@echo "breakdown: $(patsubst $(BREAKDOWN)/%,%,$*) $(BREAKDOWN_PARAMETERS):" \
	  "$$(awk '$$1 == "logic_cells" { print $$2 }' $(@D)/synth_counts.txt) logic cells"

# Write the tables
breakdown: $(BREAKDOWN_NETLISTS) $(BUILD)/obe_partition/1_synth.v $(BUILD)/obe_engine/1_synth.v \
  $(BREAKDOWN_GROUPS) scripts/register_groups.py scripts/breakdown_table.py
	@{ $(PYTHON) scripts/breakdown_table.py --lib $(SYNTH_LIBS) --title "Partition" \
	    --flat $(BUILD)/obe_partition $(BREAKDOWN_ENTRIES_obe_partition) && echo && \
	  $(PYTHON) scripts/breakdown_table.py --lib $(SYNTH_LIBS) --title "Top" \
	    --flat $(BUILD)/obe_engine $(BREAKDOWN_ENTRIES_obe_engine) && echo && \
	  $(PYTHON) scripts/breakdown_table.py --lib $(SYNTH_LIBS) --title "Context table and age order by contexts" \
	    $(BREAKDOWN)/study/context_table_8:1 $(BREAKDOWN)/obe_partition/context_table:1 \
	    $(BREAKDOWN)/study/context_table_16:1 $(BREAKDOWN)/study/age_order_8:1 \
	    $(BREAKDOWN)/obe_partition/age_order:1 $(BREAKDOWN)/study/age_order_16:1 && echo && \
	  $(PYTHON) scripts/register_groups.py --lib $(SYNTH_LIBS) --title "walk_context register groups" \
	    $(BREAKDOWN)/obe_partition/walk_context/1_synth.v scripts/walk_context_groups.txt \
	    --joint price_compare 'update[2],update[1?],update[2?],update[3?],update[40],update[41]' \
	      'current_row[?],current_row[1?],current_row[2?],current_row[30],current_row[31]' \
	    --joint tail_compare 'current_address[*' 'header[1?]' && \
	  for contexts in 8 12 16; do \
	    netlist=$(BREAKDOWN)/study/context_table_$$contexts/1_synth.v; \
	    test $$contexts = 12 && netlist=$(BREAKDOWN)/obe_partition/context_table/1_synth.v; \
	    echo; $(PYTHON) scripts/register_groups.py --lib $(SYNTH_LIBS) \
	      --title "context_table selects at $$contexts contexts" $$netlist scripts/context_table_selects.txt \
	      || exit 1; \
	  done; } > $(BREAKDOWN)/tables.rst.new
	@mv $(BREAKDOWN)/tables.rst.new $(BREAKDOWN)/tables.rst
	@cat $(BREAKDOWN)/tables.rst
