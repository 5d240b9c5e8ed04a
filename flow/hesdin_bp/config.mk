# ----------------------------------------------------------------------
# config.mk
# Flow settings of the top level hesdin_bp
# ----------------------------------------------------------------------

export DESIGN_NAME     = hesdin_bp
export DESIGN_NICKNAME = hesdin_bp
export PLATFORM        = ihp-sg13g2

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
IHP_LIB      := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_2P_256x32_c2_bm_bist
# The tile's views from before its reset tree pass (flow/Makefile,
# tile-reset); sign-off and the hand-off read the final views
TILE_VIEWS   := $(PROJECT_DIR)/build/flow/bp_tile/views_layout

export NUM_CORES = 8

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

# The tile and the SRAMs are read as their Liberty cells, which the slang
# front end turns into black boxes, so the tile's RTL stays out.
TOP_SOURCES := $(shell $(PROJECT_DIR)/flow/scripts/source_list.py \
                   $(PROJECT_DIR) hesdin_bp rtl/lib rtl/top -rtl/tile)
export VERILOG_FILES       = $(TOP_SOURCES)
export SYNTH_HDL_FRONTEND  = slang

export SDC_FILE               = $(PROJECT_DIR)/constraints/hesdin_bp.sdc
export LEVEL_SDC_FILE         = $(PROJECT_DIR)/constraints/hesdin_bp.sdc

# The flow times scan_en and test_mode free, so that one run repairs hold
# on the shift paths as well as on the functional ones. Sign-off holds
# them by case analysis in each mode.
export SDC_SCAN_FREE          = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# ----------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef \
                         $(TILE_VIEWS)/bp_tile.lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds \
                         $(PROJECT_DIR)/build/flow/bp_tile/results/ihp-sg13g2/bp_tile/base/6_final.gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(IHP_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(TILE_VIEWS)/bp_tile_slow.lib
export FAST_LIB_FILES = $(IHP_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(TILE_VIEWS)/bp_tile_fast.lib
export TYP_LIB_FILES  = $(IHP_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
                        $(TILE_VIEWS)/bp_tile_typ.lib

# Synthesis maps against the slow corner, where setup is signed off
export LIB_FILES       = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                         $(TILE_VIEWS)/bp_tile_slow.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# No clock gate is inferred: every gate is an RTL clock_gate instance
# with its test enable on scan_en.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The width holds four tiles, three 12 um channels and two 40 um margins.
# The height holds the tile row, three 137 um bank rows with pin channels
# of 180, 136 and 120 um under them, and a 37 um north margin: 2.34 to 1.
export DIE_AREA  = 0 0 4356 1860
export CORE_AREA = 0 0 4356 1860

export MAKE_TRACKS            = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL          = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2

# Global routing reaches TopMetal1 with no capacity there (fastroute.tcl),
# so the detailed router is held to Metal5 (pre_detail_route.tcl).
export ROUTING_LAYER_ABOVE    = TopMetal1

export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/top_floorplan.tcl
export PRE_PDN_TCL            = $(FLOW_SCRIPTS)/scan_replace.tcl
export TAPCELL_TCL            = $(FLOW_SCRIPTS)/top_rows.tcl
export PDN_TCL                = $(FLOW_SCRIPTS)/top_pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# The fences of top_regions.tcl steer global placement only. The scan
# enable net is held from the timing-driven placer's buffering, which
# stopped on it with the fences in, and the fences are released before
# legalization, whose placement check stops on regions.
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/top_pre_global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/top_pre_detail_place.tcl

# Four chains of the top's own flops, scan_in[7:4] to scan_out[7:4] on
# the north edge, shared out from west to east. Chains 0 to 3 run
# through the tiles as the RTL connects them.
export SCAN_CHAIN_NUMBERS     = 4 5 6 7
export SCAN_SPLIT_AXIS        = x
export SCAN_MACRO_CHAINS      = 0 1 2 3
# The chains end at the chip's pins, so no lockup latch at their ends
export SCAN_END_LOCKUP        = 0
# The BIST read-back registers go beside their columns and ports before
# the chains are stitched (bist_place.tcl)
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/top_post_global_place.tcl

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

# The trunk and root gates are placed by top_clock.tcl, which hands the
# branches below them to the tree builder, and post_cts.tcl balances the
# branches (Hesdin-BP Specification, clock distribution).
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.05

# Buffer spacing of the branches below the trunk, and the longest
# repeater step from a root buffer towards its branch's loads, in um
export CLOCK_BRANCH_BUF_DISTANCE = 200
export CLOCK_BRANCH_REACH        = 400

# The tile's clock insertion from its pin at the slow corner, in ns, as
# the routed tile's views were written (make -C flow tile-clock): the mean,
# which the branches are balanced to (clock_balance.tcl), and the earliest
# and latest register, for the clock trim of the routed ECO
# (clock_trim.tcl). Before the routed tile exists, the tree stage stops
# on the missing figures. They are read from the pin without a port
# driver, as flat timing sees them. For the signed-off tile of the earlier
# machine the balance took 1.756 ns from sign-off's clock figure, and the
# trim 1.497 and 1.825 ns from flat timing.
-include $(PROJECT_DIR)/build/flow/bp_tile/views_layout/clock_insertion.mk

# ----------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------

# Metal2 carries the cells' pin access and Metal3 the channels' long
# horizontal buses, so the global router leaves them a larger reserve.
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_SCRIPTS)/top_pre_global_route.tcl
# The BIST bus gets a repeater under each bank's pins, sized on the
# global routes, and each SRAM signal input an antenna diode under its
# pin (bist_bus.tcl)
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/bist_bus.tcl
export ROUTE_ADJUST_METAL2           = 0.65
export ROUTE_ADJUST_METAL3           = 0.5
export ROUTE_ADJUST_ABOVE            = 0.15
# Antennas are repaired after detailed routing only. The global router's
# antenna check took about 25 minutes a pass on the tile.
export MAX_REPAIR_ANTENNAS_ITER_GRT  =
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 5

# Global routing ends without overflow (Run Record: Top Routing
# Congestion, section 4), so the stage stops on any overflow, and the
# repair on global routes runs. Detailed routing stops after eight
# iterations so that a run shows every class of violation.
export GLOBAL_ROUTE_ARGS             = -congestion_iterations 20 -congestion_report_iter_step 10 \
                                       -verbose
export DETAILED_ROUTE_END_ITERATION  = 8
export PRE_DETAIL_ROUTE_TCL          = $(FLOW_SCRIPTS)/pre_detail_route.tcl

export PRE_FINAL_REPORT_TCL          = $(FLOW_SCRIPTS)/final_names.tcl

# Fill without decaps, which leave Metal1 spacing errors beside the rails
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
