# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff
handoff: $(PART)/6_final.gds $(ABSTRACT)/obe_partition.lef $(ENGINE)/6_final.gds $(ENGINE)/abstract/obe_engine.lef
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/obe_partition $(HANDOFF)/obe_engine
	cp $(PART)/6_final.gds $(HANDOFF)/obe_partition/obe_partition.gds
	cp $(PART)/6_final.v $(HANDOFF)/obe_partition/obe_partition.v
	cp $(PART)/5_route.spef $(HANDOFF)/obe_partition/obe_partition.spef
	cp $(ABSTRACT)/obe_partition.lef $(HANDOFF)/obe_partition/
	for corner in $(HANDOFF_CORNERS); do cp $(ABSTRACT)/obe_partition_$$corner.lib $(HANDOFF)/obe_partition/; done
	cp constraints/obe_partition.func.sdc constraints/obe_partition.shift.sdc $(HANDOFF)/obe_partition/
	cp $(ENGINE)/6_final.gds $(HANDOFF)/obe_engine/obe_engine.gds
	cp $(ENGINE)/6_final.v $(HANDOFF)/obe_engine/obe_engine.v
	cp $(ENGINE)/5_route.spef $(HANDOFF)/obe_engine/obe_engine.spef
	cp $(ENGINE)/abstract/obe_engine.lef $(HANDOFF)/obe_engine/
	for corner in $(HANDOFF_CORNERS); do cp $(ENGINE)/abstract/obe_engine_$$corner.lib $(HANDOFF)/obe_engine/; done
	cp constraints/obe_engine.func.sdc constraints/obe_engine.shift.sdc $(HANDOFF)/obe_engine/
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS && ls -l */*
