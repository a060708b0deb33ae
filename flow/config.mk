# Flow settings

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
export THREADS
export OPENROAD_EXE ?= openroad

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R

# Liberty by corner; the SRAM views are typical only
cell_libs = $(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export LIBS_SS := $(call cell_libs,SS) $(MACRO_LIBS)
export LIBS_TT := $(call cell_libs,TT) $(MACRO_LIBS)
export LIBS_FF := $(call cell_libs,FF) $(MACRO_LIBS)
export LIB_CORNER ?= SS

# Core period of the layouts, in ps
# The constraints read the period of their speed grade. The flow closes the layouts at the 1 GHz grade, and both
# grades sign off the same layouts.
export CORE_PERIOD := 1000

# Cells that repair may not insert; DFFHQx4 has no scan twin
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan, partition
# The outline is frozen at a core of 122.42 x 183.60 um (1:1.5, 54.2% at the RTL freeze of release 1.2); a die
# of 4 modulo 8 rows keeps the mirrored copies' M4 pins on track
export PART_UTILISATION := 54
export PART_CORE_ROWS := 680
export PART_CORE_SITES := 2267
export PART_ASPECT := 1.5
export PART_CORE_MARGIN_X := 0.216
export PART_CORE_MARGIN_Y := 0.54
export PART_BANK_CHANNEL := 4.32
export PART_BANK_HALO_X := 2.16
export PART_BANK_HALO_Y := 1.08
export PART_HEADER_GAP := 8.64
export PART_PORT_SPAN := 70
export PART_PORT_MARGIN := 2.0
export PART_PIN_LAYERS := M4
export PART_TOP_LAYER := M6
export PART_SCAN_CHAINS := {0 1} clk {2} ring_clk

# Floorplan, engine
export ENGINE_SPINE_WIDTH := 36
export ENGINE_CORE_MARGIN_X := 0.216
export ENGINE_CORE_MARGIN_Y := 2.16
export ENGINE_CHANNEL := 9.72
export ENGINE_MACRO_HALO := 2.16
export ENGINE_PIN_LAYERS_H := M4 M6
export ENGINE_PIN_LAYERS_V := M3 M5 M7
export ENGINE_TOP_LAYER := M7
export ENGINE_SCAN_CHAINS := {12} clk {13} ring_clk

# Power grid
export GRID_M5_PITCH := 5.4
export GRID_M6_PITCH := 5.4
export GRID_M7_PITCH := 5.4
export GRID_BUMP_PITCH := 50
# With the straps of a bundle 1.2 um apart the grid generator silently drops the second strap of each bundle, so
# the straps stand 2.4 um apart
export GRID_TOP_STRAP_GAP := 2.4
export GRID_M8_STRAPS := 1
export GRID_M8_STRAP_WIDTH := 2.0
export GRID_M8_PITCH := 12.5
export GRID_M9_STRAPS := 3
export GRID_M9_STRAP_WIDTH := 4.0

# Taps
export TAP_DISTANCE := 25

# Placement
export PLACE_DENSITY := 0.62
export PLACE_DENSITY_ENGINE := 0.55
export SCAN_EN_FANOUT := 24
export PORT_BUFFER := BUFx4_ASAP7_75t_R

# Spare cell groups of ten cells each, 0 for none
export PART_SPARE_GROUPS := 64
export ENGINE_SPARE_GROUPS := 32
