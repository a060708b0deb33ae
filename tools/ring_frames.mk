# Ring reset and the ring's frame registers

# Yosys writes the next-value cones of every frame register of the ring twice from the engine's RTL, its partitions
# flattened in, with ring_rst_n low and high, and the equivalence checker proves each pair equal. The negative test
# plants the reset back into the node's decode, which must make the five nodes' pairs differ and leave the top's side
# registers proved.
RING_FRAMES_DIR = $(realpath $(BUILD))/ring_frames
RING_FRAMES_LIB := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
RING_FRAMES := u_ring_node.ring_out_data $(foreach p,0 1 2 3,u_partition_$(p).u_ring_node.ring_out_data) \
  ring_engine ring_foreign
RING_FRAMES_FAULT := tests/faults/ring_hit_reset.patch
RING_FRAMES_WALL ?= 600

.PHONY: ring-reset-frames ring-reset-frames-negative

# Write the cones of the RTL in $(1) into $(2)/cones, then prove each pair in $(2), the checker's results in
# $(2)/results.txt as "pattern exit" lines
# The files are listed by the shell, since the negative test's copy does not exist when make expands the recipe.
define ring_frames_prove
	@test -f $(RING_FRAMES_LIB) || { echo "missing $(RING_FRAMES_LIB) (is FLOW_HOME set?)"; exit 1; }
	@rm -rf $(2)/cones $(2)/results.txt && mkdir -p $(2)
	@RING_TOP=obe_engine RING_FILES="$$(ls $(1)/*.sv | LC_ALL=C sort | tr '\n' ' ') $(BENCH_MODELS)" \
	  RING_LIB=$(RING_FRAMES_LIB) RING_RESET=ring_rst_n RING_FRAMES="$(RING_FRAMES)" RING_OUT=$(2)/cones \
	  yosys -c scripts/ring_reset_frames.tcl > $(2)/cones.log 2>&1 \
	  || { grep '^ring reset frames' $(2)/cones.log; tail -n 5 $(2)/cones.log; echo "ring reset frames: the cones were not written"; exit 1; }
	@test -s $(2)/cones/cones.txt || { echo "ring reset frames: no cones in $(2)/cones"; exit 1; }
	@touch $(2)/results.txt; \
	while read -r index pattern names; do \
	  (cd $(2) && eqcheck cones/$${index}_low.v cones/$${index}_high.v --top reset_low --top2 reset_high \
	    --report pair_$$index.json --log pair_$$index.log --threads $(THREADS) --wall $(RING_FRAMES_WALL) \
	    > pair_$$index.out 2>&1); status=$$?; \
	  verdict=$$(grep -m 1 -E '^[A-Z-]+ \(mode' $(2)/pair_$$index.out | cut -d' ' -f1); \
	  echo "ring reset frames: $$pattern: $${verdict:-no verdict} (exit $$status)"; \
	  echo "$$pattern $$status" >> $(2)/results.txt; \
	done < $(2)/cones/cones.txt
endef

ring-reset-frames:
	$(call ring_frames_prove,rtl,$(RING_FRAMES_DIR))
	@if awk '$$2 != 0 { bad = 1 } END { exit !bad }' $(RING_FRAMES_DIR)/results.txt; then \
	  echo "ring-reset-frames: FAIL (a frame register's next value is not proved independent of the ring reset)"; exit 1; \
	fi
	@echo "ring-reset-frames: pass ($$(wc -l < $(RING_FRAMES_DIR)/results.txt) groups of frame registers proved independent of ring_rst_n)"

ring-reset-frames-negative:
	@rm -rf $(RING_FRAMES_DIR)/negative && mkdir -p $(RING_FRAMES_DIR)/negative && cp -r rtl $(RING_FRAMES_DIR)/negative/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(RING_FRAMES_DIR)/negative -i $(abspath $(RING_FRAMES_FAULT))
	$(call ring_frames_prove,$(RING_FRAMES_DIR)/negative/rtl,$(RING_FRAMES_DIR)/negative)
	@results=$(RING_FRAMES_DIR)/negative/results.txt; \
	nodes=$$(awk '$$1 ~ /ring_out_data$$/ && $$2 == 1' $$results | wc -l); \
	sides=$$(awk '$$1 !~ /ring_out_data$$/ && $$2 == 0' $$results | wc -l); \
	if [ $$nodes -ne 5 ]; then echo "negative test: FAIL ($$nodes of 5 nodes found NOT-EQUIVALENT)"; exit 1; fi; \
	if [ $$sides -ne 2 ]; then echo "negative test: FAIL ($$sides of 2 side registers proved)"; exit 1; fi; \
	echo "negative test: pass (the planted reset made all 5 nodes' cones differ)"
