# ----------------------------------------------------------------------
# column_setup.mk
# Build and run the column setup unit test
# ----------------------------------------------------------------------

COLUMN_SETUP_DIR   := $(dir $(lastword $(MAKEFILE_LIST)))
COLUMN_SETUP_ROOT  := $(abspath $(COLUMN_SETUP_DIR)/../../..)
COLUMN_SETUP_BUILD ?= $(COLUMN_SETUP_ROOT)/build/unit_setup

COLUMN_SETUP_RTL := \
    $(COLUMN_SETUP_ROOT)/rtl/lib/clock_gate.sv \
    $(COLUMN_SETUP_ROOT)/rtl/tile/tile_multiplier.sv \
    $(COLUMN_SETUP_ROOT)/rtl/tile/tile_divider.sv \
    $(COLUMN_SETUP_ROOT)/rtl/tile/tile_column_setup.sv

COLUMN_SETUP_BENCH := \
    $(COLUMN_SETUP_DIR)/sg13g2_slgcp_1.sv \
    $(COLUMN_SETUP_DIR)/tb_column_setup.sv

COLUMN_SETUP_CASES   := $(COLUMN_SETUP_ROOT)/tests/cases/column_setup.hex
COLUMN_SETUP_VECTORS := $(COLUMN_SETUP_BUILD)/column_setup_vectors.hex
COLUMN_SETUP_BINARY  := $(COLUMN_SETUP_BUILD)/obj/Vtb_column_setup

.PHONY: column_setup_test

column_setup_test: $(COLUMN_SETUP_BINARY) $(COLUMN_SETUP_VECTORS)
	$(COLUMN_SETUP_BINARY) +vectors=$(COLUMN_SETUP_VECTORS)

$(COLUMN_SETUP_VECTORS): $(COLUMN_SETUP_DIR)/column_setup_vectors.py $(COLUMN_SETUP_CASES) \
        $(COLUMN_SETUP_ROOT)/model/hesdin_model.py
	mkdir -p $(COLUMN_SETUP_BUILD)
	python3 $< --cases $(COLUMN_SETUP_CASES) --output $@

# Lint the unit alone with every warning, then build the bench
$(COLUMN_SETUP_BINARY): $(COLUMN_SETUP_RTL) $(COLUMN_SETUP_BENCH)
	mkdir -p $(COLUMN_SETUP_BUILD)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	    --top-module tile_column_setup $(COLUMN_SETUP_RTL) $(COLUMN_SETUP_DIR)/sg13g2_slgcp_1.sv
	verilator --binary --timing -j 4 -Wno-fatal \
	    --top-module tb_column_setup -Mdir $(COLUMN_SETUP_BUILD)/obj \
	    $(COLUMN_SETUP_RTL) $(COLUMN_SETUP_BENCH)

# Four-state run on the kit's own clock gate model, about a minute
COLUMN_SETUP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: column_setup_test_icarus

column_setup_test_icarus: $(COLUMN_SETUP_RTL) $(COLUMN_SETUP_DIR)/tb_column_setup.sv $(COLUMN_SETUP_VECTORS)
	iverilog -g2012 -o $(COLUMN_SETUP_BUILD)/tb_column_setup.vvp -s tb_column_setup \
	    $(COLUMN_SETUP_CELLS)/sg13g2_udp.v $(COLUMN_SETUP_CELLS)/sg13g2_stdcell.v \
	    $(COLUMN_SETUP_RTL) $(COLUMN_SETUP_DIR)/tb_column_setup.sv
	vvp -n $(COLUMN_SETUP_BUILD)/tb_column_setup.vvp +vectors=$(COLUMN_SETUP_VECTORS)

# ----------------------------------------------------------------------
# Quick slow-corner synthesis and timing
# ----------------------------------------------------------------------

.PHONY: column_setup_timing

column_setup_timing: $(COLUMN_SETUP_RTL)
	mkdir -p $(COLUMN_SETUP_BUILD)
	cd $(COLUMN_SETUP_BUILD) && COLUMN_SETUP_BUILD=$(COLUMN_SETUP_BUILD) \
	    yosys -q -l column_setup_synth.log -c $(abspath $(COLUMN_SETUP_DIR))/column_setup_synth.tcl
	cd $(COLUMN_SETUP_BUILD) && COLUMN_SETUP_BUILD=$(COLUMN_SETUP_BUILD) \
	    sta -no_init -exit $(abspath $(COLUMN_SETUP_DIR))/column_setup_sta.tcl | tee column_setup_sta.rpt
