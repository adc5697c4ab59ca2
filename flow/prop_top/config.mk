export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW = $(PROJECT_DIR)/flow/prop_top
export COMMON_FLOW = $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = prop_top
export DESIGN_NICKNAME = prop_top
export NUM_CORES = 4

# SOURCES
# top.mk gives VERILOG_FILES, without the tile's RTL.
export SDC_FILE = $(TOP_FLOW)/prop_top.sdc
export TOP_SDC = $(SDC_FILE)

# HARDENED VIEWS
TOP_TILE_LEF ?= $(WORK_HOME)/tile/prop_tile.lef
TOP_TILE_LIB_SLOW ?= $(WORK_HOME)/tile/prop_tile_slow.lib
TOP_TILE_LIB_FAST ?= $(WORK_HOME)/tile/prop_tile_fast.lib
TOP_TILE_LIB_TYPICAL ?= $(WORK_HOME)/tile/prop_tile_typical.lib
TOP_SRAMS = fakeram7_256x256 fakeram_256x128 fakeram7_64x256

# The ports' driving cell BUFx4_ASAP7_75t_R and the clock gate ICGx1_ASAP7_75t_R are RVT, so the RVT sequential
# and buffer views are loaded too. DONT_USE_CELLS on make's command line keeps every other RVT cell out.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(TOP_TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) \
                         $(TOP_TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# CORNERS
# Repair sees setup at SS and hold at SS and FF. The SRAMs have one view, which serves both.
TOP_SRAM_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                        $(TOP_SRAM_LIBS) $(TOP_TILE_LIB_FAST)
# The typical set serves the hand-off views only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                           $(TOP_SRAM_LIBS) $(TOP_TILE_LIB_TYPICAL)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export SCAN_EXCLUDE = *.stage_q* scan_pipe_*
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/plane_straps.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The tiles block M2 to M6 and the SRAMs M1 to M4, so the placer's congestion estimate stays high over them
# whatever it does. Routability mode only reverted its snapshots there, and its last pass diverged.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/stitch.tcl

# REPAIR
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# CLOCK TREE
# Our own trunk with a tap for each region of the floorplan and spines for the macros (clock_trunk.tcl), with the tree
# builder below the taps only. Its branches are padded to one latency and timing is repaired in POST_CTS_TCL, once
# the port budgets count from the built tree.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_layers.tcl

# FINISH
# M8 and M9 have no resistance in the platform, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_corners.tcl
export SKIP_REPORT_METRICS = 1
