# ----------------------------------------------------------------------
# Makefile
# Flow runs of the tile and the top
# ----------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   := $(PROJECT_DIR)/build/flow
# Thread counts are pinned, since the router's results follow them: four
# for the tile, eight for the top, whose detailed routing is the longest
# stage of the build.
NUM_CORES   := 4
TOP_CORES   := 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)
TILE = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/bp_tile/config.mk \
               WORK_HOME=$(BUILD_DIR)/bp_tile
TOP  = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(PROJECT_DIR)/flow/hesdin_bp/config.mk \
               WORK_HOME=$(BUILD_DIR)/hesdin_bp

# The final tile's views (sign-off and hand-off), and the views that the
# top's flow reads: the placed tile's in CI, else the routed tile's before
# its reset tree pass
TILE_VIEWS        = $(BUILD_DIR)/bp_tile/views
TILE_LAYOUT_VIEWS = $(BUILD_DIR)/bp_tile/views_layout

.PHONY: all tile-synth tile-place tile-cts tile-grt tile-route tile-final tile-eco \
        tile-reset tile-fill tile-views tile-clock tile-views-placed top-synth top-place top-cts top-grt \
        top-route top-final top-eco top-fill top-views routed-images tile-judge top-judge judge check-tile check-top \
        check clean-tile clean-top

all: top-final check

# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------

tile-synth:
	$(TILE) synth

tile-place:
	$(TILE) place

tile-cts: tile-place
	$(TILE) cts

tile-grt: tile-cts
	$(TILE) grt

tile-route: tile-grt
	$(TILE) route

# The flow's GDS merge depends on a phony target, so its finish stage
# writes the GDS again at every call, with new time stamps inside. A
# signed-off level's GDS must keep its bytes (the top's sign-off checks
# that the tile's own run judged it), so finish runs only while the GDS is
# older than the routed database's DEF.
tile-final: tile-route
	test $(TILE_DIR)/6_final.gds -nt $(TILE_DIR)/6_final.def || $(TILE) finish

# A finished ECO pass leaves a stamp (STEM.done) newer than the database
# that it started from, so that a build that stopped goes on from the
# first pass without one, and a later make (make handoff after make
# signoff) runs no pass again. A pass reads 5_route.odb as the pass before
# it left it.
TILE_DIR = $(BUILD_DIR)/bp_tile/results/ihp-sg13g2/bp_tile/base
TOP_DIR  = $(BUILD_DIR)/hesdin_bp/results/ihp-sg13g2/hesdin_bp/base

# Timing and electrical ECO loop on the routed tile, timed in every
# sign-off mode on sign-off's own extraction of each round, which goes to
# $(TILE_ECO_SIGNOFF)_N. The finish stages then run again without their
# dependencies, which would restart the flow from synthesis.
TILE_ECO_SIGNOFF = $(PROJECT_DIR)/build/signoff/bp_tile_eco

tile-eco: tile-final
	test $(TILE_DIR)/5_4_eco.done -nt $(TILE_DIR)/5_3_fillcell.odb || { \
	    ECO_PROJECT_DIR=$(PROJECT_DIR) ECO_SIGNOFF_CONFIG=signoff/bp_tile.toml \
	    ECO_SIGNOFF_OUT=$(TILE_ECO_SIGNOFF) ECO_ROUNDS=2 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
	    $(TILE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	    $(TILE) do-finish && \
	    cp $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_layout.odb && \
	    cp $(TILE_DIR)/6_final.spef $(TILE_DIR)/6_layout.spef && \
	    touch $(TILE_DIR)/5_4_eco.done; }
	$(MAKE) tile-reset

# The reset tree's pass, a late ECO of the tile. In capture mode the top
# drives rst_n from its port past its synchronizers to every register of
# the tiles, and its constraints give the whole path one period from the
# port with no clock latency; the tile's own check leaves its reset tree
# weak (run record Reset Path in Flat Timing). The pass sizes every buffer
# of the tree up. The top's layout is made against the tile as it was
# before this pass (6_layout, views in $(TILE_LAYOUT_VIEWS)), and the top's
# sign-off, the hand-off and flat timing read the final tile.
tile-reset:
	test $(TILE_DIR)/5_5_reset.done -nt $(TILE_DIR)/5_4_eco.done || { \
	    ECO_PROJECT_DIR=$(PROJECT_DIR) ECO_SIGNOFF_CONFIG=signoff/bp_tile.toml \
	    ECO_SIGNOFF_OUT=$(TILE_ECO_SIGNOFF)_reset ECO_ROUNDS=1 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
	    ECO_START=5_route.odb ECO_STEM=5_5_reset ECO_RESET_TREE=1 \
	    $(TILE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_reset && \
	    touch $(TILE_DIR)/5_5_reset.done; }
	$(MAKE) tile-fill

# ----------------------------------------------------------------------
# Fill stage of a level, after its last ECO or diode pass and before its
# GDS (flow/scripts/fill_stage.py): decap cells in runs of plain fill
# cells for Activ and GatPoly, and density_fill on the layers that the
# level owns, with rules that flow/scripts/fill_rules.py writes from the
# platform's. The tile fills Metal1 to Metal4 inside its outline. Its
# routing leaves gaps too narrow for the platform's 2 x 5 um shapes, which
# filled Metal2 to 15.8%, Metal3 to 22.0% and Metal4 to 30.2% of the tile
# against the kit's 35%, so Metal2 and Metal3 take rectangles of 1 to 5 um
# at 0.5 um and Metal4 squares of 2 to 5 um at 1 um. The top fills Metal1
# to Metal4 outside the tiles and SRAMs and Metal5 everywhere, over the
# tiles and the SRAMs too, since neither holds Metal5 (the SRAM's GDS in
# the kit has metal on Metal1 to Metal4 only, and its abstract no Metal5
# obstruction): kept out of the SRAMs on Metal5, the fill left the top at
# 34.23% on Metal5 and the windows over the bank rows at 22.0% to 24.2%.
# Metal1 and Metal5 take the platform's shapes, Metal2 to Metal4 the squares
# at 1 um, since on the placed top the platform's shapes added only 11.9%
# of the die on Metal2, where the tiles and SRAMs bring about 25%; and
# TopMetal1 between its straps with 5 x 10 um shapes. TopMetal2 is the
# chip's. Fill keeps half the platform's fill-to-fill space (1.2 um) from
# each outline, so that the fill of the level on the other side keeps the
# other half.
# ----------------------------------------------------------------------

PLATFORM_FILL      = $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_OUTLINE_SPACE = 0.6
SRAM_MASTER        = RM_IHPSG13_2P_256x32_c2_bm_bist
TILE_FILL = Metal1:platform Metal2:mixed:0.5 Metal3:mixed:0.5 Metal4:squares:1.0
TOP_FILL  = Metal1:platform Metal2:squares:1.0 Metal3:squares:1.0 Metal4:squares:1.0 Metal5:platform \
            TopMetal1:columns:3.1

# $(1) level's flow call, $(2) results folder, $(3) level, $(4) layers as
# fill_rules.py takes them, $(5) stamp that the stage must be newer than,
# $(6) further settings
define FILL_STAGE
	test $(2)/6_fill.done -nt $(5) || { \
	    python3 $(PROJECT_DIR)/flow/scripts/fill_rules.py $(PLATFORM_FILL) \
	        $(BUILD_DIR)/$(3)/fill_rules.json $(foreach layer,$(4),--layer $(layer)) \
	        --outline-space $(FILL_OUTLINE_SPACE) && \
	    FILL_RULES=$(BUILD_DIR)/$(3)/fill_rules.json $(6) \
	    $(1) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/fill_stage.py RUN_LOG_NAME_STEM=5_12_fill && \
	    grep -q '^fill_stage: wrote' $(BUILD_DIR)/$(3)/logs/ihp-sg13g2/$(3)/base/5_12_fill.log && \
	    $(1) do-finish && $(1) do-gds && touch $(2)/6_fill.done; }
endef

tile-fill:
	$(call FILL_STAGE,$(TILE),$(TILE_DIR),bp_tile,$(TILE_FILL),$(TILE_DIR)/5_5_reset.done,)

# Each corner is written in a session of its own, so that the fast view
# keeps the fast clock-to-output times. The constraints are read without
# port drivers and with the scan controls free (see bp_tile.sdc). The
# final views, which the top's sign-off and the hand-off read, come from
# sign-off's export of the final database and its extraction at each
# corner's RC; the layout views that the top's flow reads come from the
# flow's nominal extraction, and the placed views let the top's synthesis
# and placement run in CI.
# A view that comes out equal to the one in place is not copied, so that
# the top's synthesis, which reads the tile's Liberty, does not start again.
# $(1) database, $(2) level's flow call, $(3) view folder, $(4) sign-off
# export or empty
define WRITE_VIEWS
	for corner in slow fast typ; do \
	    rm -rf $(3)/staging; \
	    VIEW_CORNER=$$corner VIEW_DIR=$(3)/staging VIEW_SOURCE=$(1) VIEW_SIGNOFF=$(4) \
	    SDC_NO_DRIVERS=1 SDC_SCAN_FREE=1 \
	    $(2) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_views.tcl \
	        RUN_LOG_NAME_STEM=views_$(1)_$$corner || exit 1; \
	    for view in $(3)/staging/*; do \
	        cmp -s $$view $(3)/$${view##*/} || cp $$view $(3)/ || exit 1; \
	    done; \
	done; \
	rm -rf $(3)/staging
endef
tile-views: tile-eco
	$(call WRITE_VIEWS,6_layout,$(TILE),$(TILE_LAYOUT_VIEWS),)
	$(MAKE) tile-clock
	$(call WRITE_VIEWS,6_final,$(TILE),$(TILE_VIEWS),$(TILE_CLOCK_SIGNOFF))

# The tile's clock insertion from its pin at the slow corner, which the
# top's clock balance and trim read (hesdin_bp/config.mk), measured on
# sign-off's export and extraction of the final tile, which the final
# views read too. The reset tree pass leaves the clock tree as it is.
TILE_CLOCK_SIGNOFF = $(PROJECT_DIR)/build/signoff/bp_tile_clock
TILE_CLOCK_FILE    = $(TILE_LAYOUT_VIEWS)/clock_insertion.mk

tile-clock:
	test $(TILE_CLOCK_FILE) -nt $(TILE_DIR)/6_final.odb && \
	    test $(TILE_CLOCK_SIGNOFF)/parasitics/slow_1p08V_125C.spef -nt $(TILE_DIR)/6_final.odb || { \
	    cd $(PROJECT_DIR) && \
	    signoff run signoff/bp_tile.toml --only parasitics --out $(TILE_CLOCK_SIGNOFF) -j 2 \
	        > $(BUILD_DIR)/bp_tile/clock_insertion.log 2>&1 && \
	    TILE_SIGNOFF=$(TILE_CLOCK_SIGNOFF) INSERTION_OUT=$(TILE_CLOCK_FILE) \
	    sta -no_init -no_splash -exit scripts/tile_clock_insertion.tcl \
	        >> $(BUILD_DIR)/bp_tile/clock_insertion.log 2>&1; } || \
	    { rm -f $(TILE_CLOCK_FILE); tail -n 20 $(BUILD_DIR)/bp_tile/clock_insertion.log; exit 1; }
	grep '^tile_clock_insertion' $(BUILD_DIR)/bp_tile/clock_insertion.log

# In CI the placed tile is also the tile that the top's early sign-off reads
tile-views-placed: tile-place
	$(call WRITE_VIEWS,3_place,$(TILE),$(TILE_LAYOUT_VIEWS),)
	$(call WRITE_VIEWS,3_place,$(TILE),$(TILE_VIEWS),)

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# The top reads whichever layout views of the tile were written last
TILE_VIEWS_READY = test -f $(TILE_LAYOUT_VIEWS)/bp_tile_slow.lib || \
    { echo "no tile views in $(TILE_LAYOUT_VIEWS): make tile-views first"; exit 1; }

top-synth:
	$(TILE_VIEWS_READY)
	$(TOP) synth

top-place:
	$(TILE_VIEWS_READY)
	$(TOP) place

top-cts: top-place tile-clock
	$(TOP) cts

top-grt: top-cts
	$(TOP) grt

top-route: top-grt
	$(TOP) route

top-final: top-route
	test $(TOP_DIR)/6_final.gds -nt $(TOP_DIR)/6_final.def || $(TOP) finish

# The same ECO loop as the tile's, on the routed top
TOP_ECO_SIGNOFF = $(PROJECT_DIR)/build/signoff/hesdin_bp_eco

# Two last passes from the kept database size up or buffer the drivers of
# slow routed nets and buffer far sinks of slow clock nets, judged on the
# extraction. The second takes the hold misses that the first one's clock
# buffers leave, which its hold repair sees only once they are routed.
# One ECO pass of the top: $(1) its stem, $(2) the file that it must be
# newer than, $(3) its settings
# The drive steps take a slow net as failing below the flow's setup
# margin, which covers what the fill that follows costs the worst paths
# (0.038 ns on the third layout with every fill shape tied to ground).
TOP_DRIVE_MARGIN = 0.05

define TOP_ECO_PASS
	test $(TOP_DIR)/$(1).done -nt $(2) || { \
	    ECO_PROJECT_DIR=$(PROJECT_DIR) ECO_SIGNOFF_CONFIG=signoff/hesdin_bp.toml \
	    ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_DRIVE_MARGIN=$(TOP_DRIVE_MARGIN) $(3) \
	    $(TOP) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=$(1) && \
	    touch $(TOP_DIR)/$(1).done; }
endef

# The port diode check's misses on the database before diodes pass $(1),
# which $(2) left (exit 1 is a miss, 2 a check that cannot run): top
# gates fed by the tiles in $(1)_gates.txt, SRAM inputs in $(1)_pins.txt
define DIODE_GATES
	test $(TOP_DIR)/$(1).done -nt $(TOP_DIR)/$(2).done || { \
	    openroad -python -exit -no_splash -threads 2 $(PROJECT_DIR)/scripts/check_port_diodes.py \
	        --list $(TOP_DIR)/$(1)_gates.txt --sram-list $(TOP_DIR)/$(1)_pins.txt \
	        $(TILE_DIR)/6_final.odb $(TOP_DIR)/5_route.odb \
	        > $(TOP_DIR)/$(1)_gates.log 2>&1; test $$? -le 1; } || { tail -n 5 $(TOP_DIR)/$(1)_gates.log; exit 1; }
endef

top-eco: top-final
	$(call TOP_ECO_PASS,5_4_eco,$(TOP_DIR)/5_3_fillcell.odb,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF) ECO_ROUNDS=2)
	$(call TOP_ECO_PASS,5_5_drive,$(TOP_DIR)/5_4_eco.done,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF)_drive ECO_ROUNDS=1 \
	    ECO_START=5_route.odb ECO_STEM=5_5_drive ECO_DRIVE=2)
	$(call TOP_ECO_PASS,5_6_drive,$(TOP_DIR)/5_5_drive.done,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF)_drive2 ECO_ROUNDS=1 \
	    ECO_START=5_route.odb ECO_STEM=5_6_drive ECO_DRIVE=2)
	$(call TOP_ECO_PASS,5_7_trim,$(TOP_DIR)/5_6_drive.done,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF)_trim ECO_ROUNDS=1 \
	    ECO_START=5_route.odb ECO_STEM=5_7_trim ECO_CLOCK_SLEW=0.18 ECO_DRIVE=2 ECO_TRIM=1 ECO_SIBLINGS=1 TRIM_WINDOW=0.45)
	# A second round in the same session stopped the global router
	# (signal 11 in findNets), so the trim's second round is a pass of its own
	$(call TOP_ECO_PASS,5_8_trim,$(TOP_DIR)/5_7_trim.done,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF)_trim2 ECO_ROUNDS=1 \
	    ECO_START=5_route.odb ECO_STEM=5_8_trim ECO_CLOCK_SLEW=0.18 ECO_DRIVE=2 ECO_TRIM=1 TRIM_WINDOW=0.45)
	# The repair after the trim runs one round a session too: its second
	# round also stopped the router (signal 11 in addDirtyNet during hold
	# repair)
	$(call TOP_ECO_PASS,5_9_repair,$(TOP_DIR)/5_8_trim.done,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF)_repair ECO_ROUNDS=1 \
	    ECO_START=5_route.odb ECO_STEM=5_9_repair ECO_CLOCK_SLEW=0.18 ECO_DRIVE=2 ECO_SETUP_REPAIR=0)
	$(call TOP_ECO_PASS,5_10_repair,$(TOP_DIR)/5_9_repair.done,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF)_repair2 ECO_ROUNDS=1 \
	    ECO_START=5_route.odb ECO_STEM=5_10_repair ECO_CLOCK_SLEW=0.18 ECO_DRIVE=2 ECO_HOLD_DELAY=1 ECO_SETUP_REPAIR=0)
	# One more drive pass for what the repair passes leave; with no miss
	# left it keeps its round 0
	$(call TOP_ECO_PASS,5_10_drive,$(TOP_DIR)/5_10_repair.done,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF)_drive3 ECO_ROUNDS=1 \
	    ECO_START=5_route.odb ECO_STEM=5_10_drive ECO_CLOCK_SLEW=0.18 ECO_DRIVE=2 ECO_SETUP_REPAIR=0)
	# Antenna diodes for the gates that the passes above added on nets from
	# the tiles, for the gates that the port diode check finds joined to
	# their diode later than to the tile's output, and for the SRAM inputs
	# that it finds without a diode joined as early as the net's driver
	# (a net that a pass above buffered, or a diode that placement moved
	# away from its pin). Its drive step buffers the macro outputs near a
	# slew or capacitance limit (eco_timing.tcl), which the fill that
	# follows would push over. A second pass takes the gates and pins that
	# the check still finds after the first.
	$(call DIODE_GATES,5_11_diodes,5_10_drive)
	$(call TOP_ECO_PASS,5_11_diodes,$(TOP_DIR)/5_10_drive.done,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF)_diodes ECO_ROUNDS=1 \
	    ECO_START=5_route.odb ECO_STEM=5_11_diodes ECO_DIODES=1 ECO_DIODE_PINS=$(TOP_DIR)/5_11_diodes_pins.txt \
	    ECO_DIODE_GATES=$(TOP_DIR)/5_11_diodes_gates.txt ECO_DRIVE=1 ECO_DESIGN_REPAIR=0 ECO_SETUP_REPAIR=0)
	$(call DIODE_GATES,5_11_diodes2,5_11_diodes)
	test $(TOP_DIR)/5_11_diodes2.done -nt $(TOP_DIR)/5_11_diodes.done || \
	    cat $(TOP_DIR)/5_11_diodes2_gates.txt $(TOP_DIR)/5_11_diodes2_pins.txt | grep -q -v '^#' || \
	    touch $(TOP_DIR)/5_11_diodes2.done
	$(call TOP_ECO_PASS,5_11_diodes2,$(TOP_DIR)/5_11_diodes.done,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF)_diodes2 ECO_ROUNDS=1 \
	    ECO_START=5_route.odb ECO_STEM=5_11_diodes2 ECO_DIODES=1 ECO_DIODE_PINS=$(TOP_DIR)/5_11_diodes2_pins.txt \
	    ECO_DIODE_GATES=$(TOP_DIR)/5_11_diodes2_gates.txt ECO_DESIGN_REPAIR=0 ECO_SETUP_REPAIR=0)
	# The drivers of nets into tile inputs whose slack is under the slew at
	# the tile's pins, which the tile's views, scalar at each input, do not
	# charge (eco_timing.tcl, ECO_TILE_INPUTS); its diode step gives any
	# new gate on a net from a tile output its diode, and takes what the
	# port diode check still finds after the second diodes pass
	$(call DIODE_GATES,5_11_inputs,5_11_diodes2)
	$(call TOP_ECO_PASS,5_11_inputs,$(TOP_DIR)/5_11_diodes2.done,ECO_SIGNOFF_OUT=$(TOP_ECO_SIGNOFF)_inputs ECO_ROUNDS=1 \
	    ECO_START=5_route.odb ECO_STEM=5_11_inputs ECO_DRIVE=1 ECO_TILE_INPUTS=1 ECO_DIODES=1 \
	    ECO_DIODE_GATES=$(TOP_DIR)/5_11_inputs_gates.txt ECO_DIODE_PINS=$(TOP_DIR)/5_11_inputs_pins.txt \
	    ECO_DESIGN_REPAIR=0 ECO_SETUP_REPAIR=0)
	$(MAKE) top-fill

# The keep-out list holds commas, so it goes to the fill stage in a
# variable: written into the call, its commas split the call's arguments
TOP_FILL_KEEPOUT = $(SRAM_MASTER)=Metal1,Metal2,Metal3,Metal4 bp_tile=Metal1,Metal2,Metal3,Metal4

top-fill:
	$(call FILL_STAGE,$(TOP),$(TOP_DIR),hesdin_bp,$(TOP_FILL),$(TOP_DIR)/5_11_inputs.done,\
	    FILL_KEEPOUT="$(TOP_FILL_KEEPOUT)")

# The top's own hand-off views, one corner a session like the tile's,
# with the same SDC settings, from sign-off's export of the final top. The
# tiles in it are timed by their final views.
TOP_VIEWS         = $(BUILD_DIR)/hesdin_bp/views
TOP_VIEWS_SIGNOFF = $(PROJECT_DIR)/build/signoff/hesdin_bp_views

top-views: top-eco
	test $(TOP_VIEWS_SIGNOFF)/parasitics/slow_1p08V_125C.spef -nt $(TOP_DIR)/6_final.odb || { \
	    cd $(PROJECT_DIR) && \
	    signoff run signoff/hesdin_bp.toml --only parasitics --out $(TOP_VIEWS_SIGNOFF) -j 2 \
	        > $(BUILD_DIR)/hesdin_bp/views_export.log 2>&1; } || \
	    { tail -n 20 $(BUILD_DIR)/hesdin_bp/views_export.log; exit 1; }
	$(call WRITE_VIEWS,6_final,$(TOP) TILE_VIEWS=$(TILE_VIEWS),$(TOP_VIEWS),$(TOP_VIEWS_SIGNOFF))

# Pictures of the final layouts for the run records
routed-images:
	QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=6_final IMAGE_FILE=$(PROJECT_DIR)/runs/bp_tile_routed.png \
	    $(TILE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/place_image.tcl RUN_LOG_NAME_STEM=6_image
	QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=6_final IMAGE_FILE=$(PROJECT_DIR)/runs/hesdin_bp_routed.png \
	    $(TOP) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/place_image.tcl RUN_LOG_NAME_STEM=6_image

# ----------------------------------------------------------------------
# Placement judged at the slow corner
# ----------------------------------------------------------------------

# Slow-corner repair on the detailed placement (3_6_place_repaired.odb),
# a global routing trial on it and a layout picture. The flow's own
# stages go on from 3_place.odb.
SCRIPTS = $(PROJECT_DIR)/flow/scripts

define JUDGE
	$(1) run RUN_SCRIPT=$(SCRIPTS)/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repaired
	$(1) run RUN_SCRIPT=$(SCRIPTS)/place_global_route.tcl RUN_LOG_NAME_STEM=3_7_place_grt
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(PROJECT_DIR)/runs/$(2)_placed.png \
	    $(1) run RUN_SCRIPT=$(SCRIPTS)/place_image.tcl RUN_LOG_NAME_STEM=3_8_place_image
endef

tile-judge: tile-place
	$(call JUDGE,$(TILE),bp_tile)

top-judge: top-place
	$(call JUDGE,$(TOP),hesdin_bp)

judge: tile-judge top-judge

# ----------------------------------------------------------------------
# Floorplan and scan targets on the placed databases
# ----------------------------------------------------------------------

check-tile:
	$(TILE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.py \
	    RUN_LOG_NAME_STEM=check_floorplan

check-top:
	$(TOP) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.py \
	    RUN_LOG_NAME_STEM=check_floorplan

check: check-tile check-top

# ----------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------

clean-tile:
	rm -rf $(BUILD_DIR)/bp_tile

clean-top:
	rm -rf $(BUILD_DIR)/hesdin_bp
