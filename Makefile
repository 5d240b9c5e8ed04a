# ----------------------------------------------------------------------
# Makefile
# Build, test and hand-off targets of Hesdin-BP
# ----------------------------------------------------------------------

SIGNOFF  ?= signoff
PYTHON   ?= /usr/bin/python3
JOBS     := 4
CI_DIR   := build/ci

TILE_RESULTS := build/flow/bp_tile/results/ihp-sg13g2/bp_tile/base
TOP_RESULTS  := build/flow/hesdin_bp/results/ihp-sg13g2/hesdin_bp/base

.PHONY: all cases model-test function tile-place tile-views-placed top-synth \
        top-place place early check-floorplan ci layout handoff signoff \
        signoff-runs own-checks tile-utilization tile-channels tile-pin-pairs \
        hold-buffers clock-gates timing-netlists flat-timing layout-checks reset-x \
        scan-tile scan-top idle-power sim-checks clean

all: handoff

# ----------------------------------------------------------------------
# Reference model and test inputs
# ----------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/hesdin_model.py --selftest

# ----------------------------------------------------------------------
# Function: lock, design description, bench and mutants
# ----------------------------------------------------------------------

# The tile is tested where it stands, by the top's bench, so its own
# configuration repeats only the checks that need no simulation.
function:
	$(SIGNOFF) run signoff/hesdin_bp.toml --only lock,design,bench,mutants,coverage \
	    --out $(CI_DIR)/hesdin_bp_function -j $(JOBS)
	$(SIGNOFF) run signoff/bp_tile.toml --only lock,design \
	    --out $(CI_DIR)/bp_tile_function -j $(JOBS)

# ----------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------

tile-place:
	$(MAKE) -C flow tile-place

tile-views-placed:
	$(MAKE) -C flow tile-views-placed

top-synth:
	$(MAKE) -C flow top-synth

top-place:
	$(MAKE) -C flow top-place

place: tile-place tile-views-placed top-place

# ----------------------------------------------------------------------
# Constraints and floorplan checks before routing
# ----------------------------------------------------------------------

early: tile-place tile-views-placed top-synth
	$(SIGNOFF) run signoff/bp_tile.toml --early $(TILE_RESULTS)/3_place.odb \
	    --out $(CI_DIR)/bp_tile_early -j $(JOBS)
	$(SIGNOFF) run signoff/hesdin_bp.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	    --out $(CI_DIR)/hesdin_bp_early -j $(JOBS)

check-floorplan:
	$(MAKE) -C flow check-tile

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci: model-test function tile-place early check-floorplan

# ----------------------------------------------------------------------
# Layout and hand-off views
# ----------------------------------------------------------------------

HANDOFF   := build/handoff
TOP_VIEWS := build/flow/hesdin_bp/views

# The tile is routed and its views written before the top starts, so the
# top's tree and timing read the routed tile.
layout:
	$(MAKE) -C flow tile-views
	$(MAKE) -C flow top-views

handoff: layout
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/hesdin_bp.gds
	cp $(TOP_VIEWS)/hesdin_bp.lef $(HANDOFF)/hesdin_bp.lef
	cp $(TOP_VIEWS)/hesdin_bp_slow.lib $(TOP_VIEWS)/hesdin_bp_typ.lib \
	   $(TOP_VIEWS)/hesdin_bp_fast.lib $(HANDOFF)/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/hesdin_bp.v
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/bp_tile.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/hesdin_bp.spef
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/bp_tile.spef
	cp constraints/hesdin_bp.sdc $(HANDOFF)/hesdin_bp.sdc
	cp $(TOP_RESULTS)/scan_chains.txt $(HANDOFF)/hesdin_bp_scan_chains.txt
	cp $(TILE_RESULTS)/scan_chains.txt $(HANDOFF)/bp_tile_scan_chains.txt

# ----------------------------------------------------------------------
# Sign-off: every level from a clean build, then the project's own checks
# ----------------------------------------------------------------------

signoff-runs:
	$(SIGNOFF) run signoff/bp_tile.toml --out build/signoff/bp_tile -j $(JOBS)
	$(SIGNOFF) run signoff/hesdin_bp.toml --out build/signoff/hesdin_bp -j $(JOBS)

signoff:
	$(MAKE) clean
	$(MAKE) handoff
	$(MAKE) -k signoff-runs own-checks

# ----------------------------------------------------------------------
# Own layout and timing checks on the routed databases
# ----------------------------------------------------------------------

LAYOUTCHECK  := build/layoutcheck
OPENROAD_PY  := openroad -python -exit -no_splash -threads 2
OPENROAD_TCL := openroad -no_init -no_splash -exit -threads 2
STA          := sta -no_init -no_splash -exit -threads 2

tile-utilization:
	$(OPENROAD_PY) scripts/tile_utilization.py $(TILE_RESULTS)/6_final.odb

tile-channels:
	$(OPENROAD_PY) scripts/tile_channels.py $(TOP_RESULTS)/6_final.odb

tile-pin-pairs:
	mkdir -p $(LAYOUTCHECK)
	$(OPENROAD_PY) scripts/tile_pin_pairs.py $(TOP_RESULTS)/6_final.odb \
	    --lef build/flow/bp_tile/views/bp_tile.lef --report $(LAYOUTCHECK)/tile_pin_pairs.txt

hold-buffers:
	$(OPENROAD_PY) scripts/hold_buffer_area.py $(TILE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb

# Synthesis is where a gate would be inferred, so its netlists are read too
clock-gates:
	$(OPENROAD_PY) scripts/check_clock_gates.py \
	    $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/6_final.odb \
	    $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.odb

# Sign-off's own export and extraction of each final database, in folders
# of their own so that a whole run's folder stays as it is
FLAT_SIGNOFF := $(LAYOUTCHECK)/signoff

timing-netlists:
	$(SIGNOFF) run signoff/bp_tile.toml --only parasitics --out $(FLAT_SIGNOFF)/bp_tile -j 2
	$(SIGNOFF) run signoff/hesdin_bp.toml --only parasitics --out $(FLAT_SIGNOFF)/hesdin_bp -j 2

# Flat timing and skew over both levels, one corner and mode a session
flat-timing: timing-netlists
	status=0; \
	for corner in slow fast; do for mode in func shift capture; do \
	    FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode \
	    FLAT_TOP_SIGNOFF=$(FLAT_SIGNOFF)/hesdin_bp FLAT_TILE_SIGNOFF=$(FLAT_SIGNOFF)/bp_tile \
	    $(STA) scripts/flat_timing.tcl \
	        > $(LAYOUTCHECK)/flat_timing_$${corner}_$${mode}.log 2>&1 || status=$$?; \
	    grep -E '^(MISS|flat_timing)' $(LAYOUTCHECK)/flat_timing_$${corner}_$${mode}.log; \
	done; done; exit $$status

layout-checks: tile-utilization tile-channels tile-pin-pairs hold-buffers clock-gates flat-timing

# ----------------------------------------------------------------------
# Own simulation checks: reset X on RTL, scan shift and idle power on the
# final netlists
# ----------------------------------------------------------------------

SIMCHECK := build/simcheck

reset-x:
	$(PYTHON) scripts/check_reset_x.py --out $(SIMCHECK)/reset_x

scan-tile:
	$(PYTHON) scripts/check_scan_shift.py --level bp_tile \
	    --netlist $(TILE_RESULTS)/6_final.v --chains $(TILE_RESULTS)/scan_chains.txt \
	    --out $(SIMCHECK)/scan_bp_tile

scan-top:
	$(PYTHON) scripts/check_scan_shift.py --level hesdin_bp \
	    --netlist $(TOP_RESULTS)/6_final.v --chains $(TOP_RESULTS)/scan_chains.txt \
	    --tile-netlist $(TILE_RESULTS)/6_final.v --tile-chains $(TILE_RESULTS)/scan_chains.txt \
	    --out $(SIMCHECK)/scan_hesdin_bp

idle-power:
	$(PYTHON) scripts/check_idle_power.py \
	    --netlist $(TOP_RESULTS)/6_final.v --spef $(TOP_RESULTS)/6_final.spef \
	    --tile-netlist $(TILE_RESULTS)/6_final.v --tile-spef $(TILE_RESULTS)/6_final.spef \
	    --out $(SIMCHECK)/power

sim-checks: reset-x scan-tile scan-top idle-power

own-checks: layout-checks sim-checks

clean:
	rm -rf build/flow build/ci build/signoff build/handoff build/layoutcheck build/simcheck
