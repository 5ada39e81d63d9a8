# DESIGN
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dmap
export DESIGN_NICKNAME = dmap

export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE      = constraints/dmap_func.sdc

# RUN
export WORK_HOME           = build/flow
export NUM_CORES           = 8
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 1

# LIBRARIES
SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where the period has to be met. With
# ADDITIONAL_LIBS set, the slang front end takes every Liberty cell, the SRAM
# and the clock gate too, as a black box.
export LIB_FILES       = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7352
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
# Outline and core as derived in the floorplan note: a 1.4 to 1 box less its
# north-east corner. The core is the die less 10 sites on the east and west
# edges and one row on the north and south edges, the notch's too.
export DIE_AREA  = 0 0 1994.88 0 1994.88 782.46 1197.12 782.46 1197.12 1425.06 0 1425.06
export CORE_AREA = 4.8 3.78 1990.08 3.78 1990.08 778.68 1192.32 778.68 1192.32 1421.28 4.8 1421.28

export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS        = flow/make_tracks.tcl
export FASTROUTE_TCL      = flow/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# Four facing SRAM pairs with a channel between the two macros of a pair. The
# last stretch of each channel, at the corridor, is a soft blockage. Above P3
# only a bay next to the corridor takes cells.
export SRAM_CHANNEL         = 220
export CHANNEL_MOUTH        = 30
export NOTCH_BAY            = 200
export MACRO_ROWS_HALO_X    = 10
export MACRO_ROWS_HALO_Y    = 5
export MACRO_PLACEMENT_TCL  = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export TAPCELL_TCL          = flow/tapcell.tcl
export PDN_TCL              = flow/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PARASITICS
# Wire capacitance fitted to the extracted routed design, per corner.
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# PLACEMENT
# The resizer keeps 10 % away from the kit's slew and capacitance limits,
# which the routed nets reach at the slow corner.
export PLACE_DENSITY         = 0.68
export CAP_MARGIN            = 10
export SLEW_MARGIN           = 10
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place_post.tcl

# CLOCK TREE, ROUTING AND FINISHING
# Kept in a file of their own, so that a change there does not repeat
# synthesis and placement.
include flow/config_route.mk
