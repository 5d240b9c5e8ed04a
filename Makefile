# ----------------------------------------------------------------------
# Makefile
# Build, test and hand-off targets of Hesdin-BP
# ----------------------------------------------------------------------

SIGNOFF  ?= signoff
PYTHON   ?= /usr/bin/python3
# An interpreter with the klayout module
PYTHON_EXE ?= python3
JOBS     := 4
# The top's sign-off run has the machine to itself
TOP_JOBS := 8
CI_DIR   := build/ci

TILE_RESULTS := build/flow/bp_tile/results/ihp-sg13g2/bp_tile/base
TOP_RESULTS  := build/flow/hesdin_bp/results/ihp-sg13g2/hesdin_bp/base

.PHONY: all cases model-test function tile-place tile-views-placed top-synth \
        top-place place early check-floorplan ci layout handoff signoff \
        signoff-runs signoff-continue own-checks tile-utilization tile-channels tile-pin-pairs \
        hold-buffers port-diodes clock-gates timing-netlists flat-timing layout-checks reset-x \
        antenna-strict antenna-strict-selftest correlation formal \
        scan-tile scan-top idle-power sim-checks clean signoff-tile signoff-top \
        density-runs density-figures drc-extra-top fill-timing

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
# configuration repeats only the checks that need no simulation. CI runs
# this beside the tile's placement on four cores, so the two use twelve.
FUNCTION_JOBS := 8

function:
	$(SIGNOFF) run signoff/hesdin_bp.toml --only lock,design,bench,mutants,coverage \
	    --out $(CI_DIR)/hesdin_bp_function -j $(FUNCTION_JOBS)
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

.PHONY: ci-flow unit-top unit-tile

# The function run and the flow share no files, so they run side by side,
# and the function report prints when its run ends. The flow steps stay
# in order because each reads the database of the one before. The top's
# synthesis is held to four cores, like the tile's placement, to keep
# twelve in all beside the function run. The unit benches of the top
# and of the tile follow the self-tests.
ci: model-test
	$(MAKE) -j 3 --output-sync=target function ci-flow antenna-strict-selftest unit-top unit-tile formal

# The top's smoke bench in Verilator and in Icarus with four states, the
# accumulate pipeline's bench and the SRAM pin checker of the BIST run
# (finding R6), with the two broken copies that the checker must catch
UNIT_TOP := sim four_state accumulate bist_pins mutant_bist_guard mutant_bist_request

unit-top:
	$(MAKE) -C tests/unit/top $(UNIT_TOP)

# The tile's own bench at each reuse buffer size, with the full-rate runs
# that count each read port's cycles, and a broken copy of the read port
# that the full-rate run must catch (tests/unit/tile)
unit-tile:
	$(MAKE) -f tests/unit/tile/tile.mk TILE_BUILD=$(CURDIR)/build/unit_tile tile_test mutant_read_credit

# The drain engine's output queue against its shift-register form, by
# k-induction, and a broken copy that the same job must fail on
formal:
	$(MAKE) -C tests/formal BUILD=$(CURDIR)/build/formal drain_queue mutant_drain_ring

ci-flow:
	$(MAKE) -j 1 TOP_CORES=4 tile-place early check-floorplan

# ----------------------------------------------------------------------
# Layout and hand-off views
# ----------------------------------------------------------------------

HANDOFF      := build/handoff
HANDOFF_WORK := $(HANDOFF)_work
TOP_VIEWS    := build/flow/hesdin_bp/views
TILE_VIEWS   := build/flow/bp_tile/views
HANDOFF_ENV  := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk)
HANDOFF_STA  := sta -no_init -no_splash -exit -threads 2
HANDOFF_ODB  := openroad -python -exit -no_splash -threads 2
EXPORT       = $(HANDOFF_WORK)/signoff/$(1)

.PHONY: handoff-views handoff-extract handoff-copy handoff-sdc handoff-scan \
        handoff-pin-pairs handoff-manifest

# The tile is routed and its views written before the top starts, so the
# top's tree and timing read the routed tile.
layout:
	$(MAKE) -C flow tile-views
	$(MAKE) -C flow top-views

handoff: layout
	$(MAKE) handoff-views

# Every step reads the final databases as they stand, without a rebuild
handoff-views:
	$(MAKE) handoff-extract
	$(MAKE) handoff-copy
	$(MAKE) handoff-sdc
	$(MAKE) handoff-scan
	$(MAKE) handoff-pin-pairs
	$(MAKE) handoff-manifest

# Netlists and SPEF come from sign-off's own export and extraction of
# each final database, which give the slow and fast RC corners
handoff-extract:
	$(SIGNOFF) run signoff/bp_tile.toml --only parasitics --out $(call EXPORT,bp_tile) -j 2
	$(SIGNOFF) run signoff/hesdin_bp.toml --only parasitics --out $(call EXPORT,hesdin_bp) -j 2

# Source and hand-off name of each copied file of a level
HANDOFF_FILES = $(2)/6_final.gds:$(1).gds $(3)/$(1).lef:$(1).lef \
    $(3)/$(1)_slow.lib:$(1)_slow.lib $(3)/$(1)_typ.lib:$(1)_typ.lib $(3)/$(1)_fast.lib:$(1)_fast.lib \
    $(call EXPORT,$(1))/layout/final.v:$(1).v $(call EXPORT,$(1))/layout/final.pg.v:$(1).pg.v \
    $(call EXPORT,$(1))/parasitics/slow_1p08V_125C.spef:$(1)_slow.spef \
    $(call EXPORT,$(1))/parasitics/typ_1p20V_25C.spef:$(1)_typ.spef \
    $(call EXPORT,$(1))/parasitics/fast_1p32V_m40C.spef:$(1)_fast.spef

handoff-copy:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)/origins.txt
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	for pair in $(call HANDOFF_FILES,bp_tile,$(TILE_RESULTS),$(TILE_VIEWS)) \
	            $(call HANDOFF_FILES,hesdin_bp,$(TOP_RESULTS),$(TOP_VIEWS)); do \
	    cp $${pair%%:*} $(HANDOFF)/$${pair##*:} || exit 1; \
	    echo "$${pair##*:} $${pair%%:*}" >> $(HANDOFF_WORK)/origins.txt; \
	done

# Each level's SDC is evaluated for every mode on the hand-off netlist
# and SPEF, then read alone in a fresh session and timed again
handoff-sdc:
	mkdir -p $(HANDOFF_WORK)/sdc
	for level in bp_tile hesdin_bp; do for mode in func shift capture; do for step in write check; do \
	    log=$(HANDOFF_WORK)/sdc/$${level}_$${mode}_$${step}.log; \
	    $(HANDOFF_ENV) HANDOFF_STEP=$$step HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)/sdc \
	    $(HANDOFF_STA) scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -n 25 $$log; exit 1; }; \
	    grep '^handoff_sdc' $$log; \
	done; done; done

handoff-scan:
	$(HANDOFF_ODB) scripts/handoff_scan.py \
	    --top-odb $(call EXPORT,hesdin_bp)/layout/final.odb --top-chains $(TOP_RESULTS)/scan_chains.txt \
	    --tile-odb $(call EXPORT,bp_tile)/layout/final.odb --tile-chains $(TILE_RESULTS)/scan_chains.txt \
	    --handoff $(HANDOFF)

handoff-pin-pairs:
	$(PYTHON) scripts/handoff_pin_pairs.py $(call EXPORT,hesdin_bp)/layout/final.odb \
	    --lef $(HANDOFF)/bp_tile.lef --report $(HANDOFF)/hesdin_bp_tile_pin_pairs.txt \
	    --work $(HANDOFF_WORK)/pin_pairs

handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --origins $(HANDOFF_WORK)/origins.txt
	cat $(HANDOFF)/MANIFEST.txt

# ----------------------------------------------------------------------
# Sign-off: every level from a clean build, then the project's own checks
# ----------------------------------------------------------------------

# The tile is built and signed off before the top's sign-off run, so that
# the top's check of its levels reads the tile's final report. The tile's
# sign-off run goes side by side with the top's flow, which reads only the
# tile's views. The hand-off views, the own checks, the density runs and
# the timing with the fill tied to ground read the final databases and
# write folders of their own, so they run side by side after the top's
# sign-off run: five jobs of at most four threads each.
# The longest of them is the top's scan shift simulation, which shifts
# all eight chains at once. A failed sign-off run does not stop the rest;
# the target fails at the end. make signoff starts from an empty build
# folder; make signoff-continue goes on with one that stopped, from the
# first flow stage or ECO pass that had not ended (each sign-off run
# starts again).
CHECK_JOBS := 5

signoff-tile:
	$(SIGNOFF) run signoff/bp_tile.toml --out build/signoff/bp_tile -j $(JOBS)

signoff-top:
	$(SIGNOFF) run signoff/hesdin_bp.toml --out build/signoff/hesdin_bp -j $(TOP_JOBS)

# The kit's density rules on each level's filled GDS, in variants of the
# sign-off configurations (signoff/*_density.toml): the rules on layers
# that a level does not own stand as pending rows of the variant. Beside
# them, the density of every layer as figures (scripts/density_figures.py).
DENSITY := build/density

density-runs:
	status=0; \
	$(SIGNOFF) run signoff/bp_tile_density.toml --only drc --out build/signoff/bp_tile_density -j 2 || status=1; \
	$(SIGNOFF) run signoff/hesdin_bp_density.toml --only drc --out build/signoff/hesdin_bp_density -j 2 || status=1; \
	exit $$status

density-figures:
	mkdir -p $(DENSITY)
	$(PYTHON_EXE) scripts/density_figures.py $(TILE_RESULTS)/6_final.gds bp_tile --out $(DENSITY)/bp_tile.txt
	$(PYTHON_EXE) scripts/density_figures.py $(TOP_RESULTS)/6_final.gds hesdin_bp --out $(DENSITY)/hesdin_bp.txt

# The kit's extra DRC rules on the top's filled GDS, in a run of their own
# with all the cores that the machine can spare: a copy of the top's
# configuration with extra_rules = true and more patience, made in the
# build folder. The whole run leaves them out, as a release does.
DRC_EXTRA_JOBS := 14

drc-extra-top:
	mkdir -p build/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience .*$$/patience       = 40/' \
	    signoff/hesdin_bp.toml > build/drc_extra/hesdin_bp.toml
	grep -q '^extra_rules = true$$' build/drc_extra/hesdin_bp.toml
	grep -q '^patience       = 40$$' build/drc_extra/hesdin_bp.toml
	$(SIGNOFF) run build/drc_extra/hesdin_bp.toml --only drc --out build/signoff/hesdin_bp_drc_extra -j $(DRC_EXTRA_JOBS)

# Timing with the metal fill tied to ground, the largest load that the
# fill can put on a net (scripts/fill_as_ground.py): sign-off's timing
# checks on a copy of each final database whose fill shapes are ground
# wires, through a copy of the level's configuration in the build folder
# that reads that database. Flat timing then reads their extractions.
FILL_TIMING := build/fill_timing

fill-timing:
	mkdir -p $(FILL_TIMING)
	status=0; \
	for level in bp_tile hesdin_bp; do \
	    results=build/flow/$$level/results/ihp-sg13g2/$$level/base; \
	    $(OPENROAD_PY) scripts/fill_as_ground.py $$results/6_final.odb $(FILL_TIMING)/$$level.odb \
	        > $(FILL_TIMING)/$$level.log 2>&1 || { tail -n 5 $(FILL_TIMING)/$$level.log; exit 1; }; \
	    grep '^fill_as_ground' $(FILL_TIMING)/$$level.log; \
	    sed -e "s|^odb   = \"$$results/6_final.odb\"$$|odb   = \"$(FILL_TIMING)/$$level.odb\"|" \
	        signoff/$$level.toml > $(FILL_TIMING)/$$level.toml; \
	    grep -q '^odb   = "$(FILL_TIMING)/'$$level'.odb"$$' $(FILL_TIMING)/$$level.toml || \
	        { echo "fill-timing: the database path of signoff/$$level.toml was not replaced"; exit 1; }; \
	    $(SIGNOFF) run $(FILL_TIMING)/$$level.toml --only timing --out build/signoff/$${level}_fill_timing \
	        -j $(JOBS) || status=1; \
	done; \
	for corner in slow fast; do \
	    FLAT_CORNER=$$corner SIGNOFF_MODE=func \
	    FLAT_TOP_SIGNOFF=build/signoff/hesdin_bp_fill_timing FLAT_TILE_SIGNOFF=build/signoff/bp_tile_fill_timing \
	    $(STA) scripts/flat_timing.tcl > $(FILL_TIMING)/flat_timing_$$corner.log 2>&1 || status=1; \
	    grep -E '^(MISS|flat_timing)' $(FILL_TIMING)/flat_timing_$$corner.log; \
	done; \
	exit $$status

signoff-runs:
	status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	exit $$status

signoff:
	$(MAKE) clean
	$(MAKE) signoff-continue

signoff-continue:
	status=0; \
	$(MAKE) -C flow tile-views || exit 1; \
	mkdir -p build/signoff; \
	echo "signoff-tile: log in build/signoff/bp_tile.log"; \
	$(MAKE) signoff-tile > build/signoff/bp_tile.log 2>&1 & tile=$$!; \
	$(MAKE) -C flow top-views || { wait $$tile; exit 1; }; \
	wait $$tile || status=1; \
	tail -n 40 build/signoff/bp_tile.log; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k -j $(CHECK_JOBS) --output-sync=target handoff-views own-checks density-runs density-figures fill-timing || status=1; \
	exit $$status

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

port-diodes:
	$(OPENROAD_PY) scripts/check_port_diodes.py $(TILE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb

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

# Strict copy of the kit's antenna deck on the top's GDS, about 46 minutes
ANTENNA_WORK := $(LAYOUTCHECK)/antenna

antenna-strict:
	$(PYTHON) scripts/antenna_strict.py $(TOP_RESULTS)/6_final.gds hesdin_bp $(ANTENNA_WORK)

# The same check on generated layouts. Each entry is the case, the exit
# code it must give and the number of gates it must list as standing.
ANTENNA_CASES := build/antenna_cases

antenna-strict-selftest:
	$(PYTHON_EXE) tests/antenna/make_cases.py --out $(ANTENNA_CASES)
	status=0; \
	for entry in bad:1:0 late:1:0 standing:0:2 good:0:0; do \
	    set -- $$(echo $$entry | tr : ' '); \
	    $(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/$$1.gds antenna_case \
	        $(ANTENNA_CASES)/$$1 > $(ANTENNA_CASES)/$$1.txt 2>&1; result=$$?; \
	    verdict=$$(grep '^antenna_strict: [A-Z]' $(ANTENNA_CASES)/$$1.txt | tail -1); \
	    if [ $$result -eq $$2 ] && echo "$$verdict" | grep -q " $$3 gates standing"; then \
	        echo "ok    $$1: $$verdict"; \
	    else echo "MISS  $$1 (exit $$result, expected $$2 with $$3 standing): $$verdict"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "antenna_strict_selftest: PASS"; \
	else echo "antenna_strict_selftest: FAIL"; fi; exit $$status

# The last ECO pass's report of each level against its sign-off run
TILE_FLOW_LOGS := build/flow/bp_tile/logs/ihp-sg13g2/bp_tile/base
TOP_FLOW_LOGS  := build/flow/hesdin_bp/logs/ihp-sg13g2/hesdin_bp/base

correlation:
	mkdir -p $(LAYOUTCHECK)
	$(PYTHON) scripts/eco_correlation.py --eco-log $(TILE_FLOW_LOGS)/5_5_reset.log \
	    --reports $(subst /logs/,/reports/,$(TILE_FLOW_LOGS)) --signoff build/signoff/bp_tile \
	    > $(LAYOUTCHECK)/correlation_bp_tile.txt
	# The top's last pass is the tile inputs pass
	log=$(TOP_FLOW_LOGS)/5_11_inputs.log; \
	$(PYTHON) scripts/eco_correlation.py --eco-log $$log \
	    --reports $(subst /logs/,/reports/,$(TOP_FLOW_LOGS)) --signoff build/signoff/hesdin_bp \
	    > $(LAYOUTCHECK)/correlation_hesdin_bp.txt
	cat $(LAYOUTCHECK)/correlation_bp_tile.txt $(LAYOUTCHECK)/correlation_hesdin_bp.txt

layout-checks: tile-utilization tile-channels tile-pin-pairs hold-buffers port-diodes clock-gates flat-timing antenna-strict correlation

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
	rm -rf build/flow build/ci build/signoff build/handoff build/handoff_work build/layoutcheck build/simcheck \
	    build/density build/drc_extra build/fill_timing
