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

.PHONY: all cases model-test function tile-place tile-views top-synth \
        top-place place early check-floorplan ci clean

all: place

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
	$(SIGNOFF) run signoff/hesdin_bp.toml --only lock,design,bench,mutants \
	    --out $(CI_DIR)/hesdin_bp_function -j $(JOBS)
	$(SIGNOFF) run signoff/bp_tile.toml --only lock,design \
	    --out $(CI_DIR)/bp_tile_function -j $(JOBS)

# ----------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------

tile-place:
	$(MAKE) -C flow tile-place

tile-views:
	$(MAKE) -C flow tile-views

top-synth:
	$(MAKE) -C flow top-synth

top-place:
	$(MAKE) -C flow top-place

place: tile-place top-place

# ----------------------------------------------------------------------
# Constraints and floorplan checks before routing
# ----------------------------------------------------------------------

early: tile-place top-synth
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

clean:
	rm -rf build/flow build/ci build/signoff
