# Glaucous-OBE build

BUILD ?= build
THREADS ?= 8

.PHONY: all lint bench model synth place early signoff clean
all: bench place

-include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
