# Speed grades

# Each grade has a core period and a suffix for its sign-off configurations and result folders. The flow closes
# one set of layouts at the fastest grade (CORE_PERIOD in flow/config.mk), and every grade signs off those layouts.
# Checks that depend on the period run for the grade in GRADE.
GRADES := 900mhz 1ghz
GRADE ?= 900mhz
GRADE_PERIOD_PS_900mhz := 1111
GRADE_PERIOD_PS_1ghz := 1000
GRADE_PERIOD_NS_900mhz := 1.111
GRADE_PERIOD_NS_1ghz := 1.0
GRADE_SUFFIX_900mhz :=
GRADE_SUFFIX_1ghz := _1ghz

# The SRAMs' full-access power scales with the clock
GRADE_SRAM_MW_900mhz := 3.5
GRADE_SRAM_MW_1ghz := 3.89

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
GRADE_PERIOD_PS := $(GRADE_PERIOD_PS_$(GRADE))
GRADE_PERIOD_NS := $(GRADE_PERIOD_NS_$(GRADE))
GRADE_SUFFIX := $(GRADE_SUFFIX_$(GRADE))
GRADE_SRAM_MW := $(GRADE_SRAM_MW_$(GRADE))

# Sign-off results of the grade: each level's report, netlist and extraction
signoff_dir = $(BUILD)/signoff/$(1)$(GRADE_SUFFIX)
signoff_report = $(call signoff_dir,$(1))/report.json
signoff_netlist = $(call signoff_dir,$(1))/layout/final.v
signoff_spef = $(call signoff_dir,$(1))/parasitics/$(2).spef
