# Place and route tool

PNR_EXE ?= laypnr
THREADS ?= 8

# Run one flow script in a fresh session, logging beside its outputs
# $(1): script, $(2): log file
pnr_run = $(PNR_EXE) -exit -no_splash -threads $(THREADS) -log $(2) $(1)
