# ----------------------------------------------------------------------
# Makefile
# Top-level smoke simulation and cell count
# ----------------------------------------------------------------------

REPO      := $(abspath ../../..)
BUILD     := $(REPO)/build/unit_top
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LIB_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

RTL_LIB   := $(wildcard $(REPO)/rtl/lib/*.sv)
RTL_TOP   := $(wildcard $(REPO)/rtl/top/*.sv)
SRAM_SIM  := $(SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH     := sg13g2_slgcp_1_model.sv bp_tile_stand_in.sv hesdin_bp_smoke_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ns/1ps +define+FUNCTIONAL --top-module hesdin_bp_smoke_tb

.PHONY: all sim four_state accumulate synth timing mutant mutant_gated_tile mutant_view_words clean

all: sim four_state accumulate mutant mutant_gated_tile mutant_view_words synth timing

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

sim:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/sim $(RTL_LIB) $(RTL_TOP) $(SRAM_SIM) $(BENCH) > $(BUILD)/sim_build.log 2>&1
	cd $(BUILD) && ./sim/Vhesdin_bp_smoke_tb | tee $(BUILD)/sim.log
	grep -q ' 0 failed' $(BUILD)/sim.log

# Same bench in Icarus, four-state, with the SRAM arrays starting unknown
four_state:
	mkdir -p $(BUILD)
	echo '+timescale+1ns/1ps' > $(BUILD)/icarus.cmd
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -c $(BUILD)/icarus.cmd -s hesdin_bp_smoke_tb \
	    -o $(BUILD)/four_state.vvp $(RTL_LIB) $(RTL_TOP) $(SRAM_SIM) $(BENCH) 2> $(BUILD)/four_state_build.log
	cd $(BUILD) && vvp -n four_state.vvp | tee $(BUILD)/four_state.log
	grep -q ' 0 failed' $(BUILD)/four_state.log

ACCUMULATE_FLAGS := $(subst hesdin_bp_smoke_tb,accumulate_pipeline_tb,$(VERILATOR_FLAGS))

accumulate:
	mkdir -p $(BUILD)
	verilator $(ACCUMULATE_FLAGS) -Mdir $(BUILD)/accumulate $(RTL_LIB) $(REPO)/rtl/top/accumulate_pipeline.sv \
	    $(SRAM_SIM) sg13g2_slgcp_1_model.sv accumulate_pipeline_tb.sv > $(BUILD)/accumulate_build.log 2>&1
	cd $(BUILD) && ./accumulate/Vaccumulate_pipeline_tb | tee $(BUILD)/accumulate.log
	grep -q ' 0 failed' $(BUILD)/accumulate.log

# The read return assertion must fire when the crossbar adds a cycle
mutant:
	mkdir -p $(BUILD)/mutant
	sed 's/return_valid_e3\[i\] <= return_valid_e2\[i\];/return_valid_e3[i] <= return_valid_e2[i] \&\& !return_valid_e3[i];/' \
	    $(REPO)/rtl/top/read_crossbar.sv > $(BUILD)/mutant/read_crossbar.sv
	! cmp -s $(REPO)/rtl/top/read_crossbar.sv $(BUILD)/mutant/read_crossbar.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/mutant/sim $(RTL_LIB) \
	    $(filter-out %/read_crossbar.sv,$(RTL_TOP)) $(BUILD)/mutant/read_crossbar.sv \
	    $(SRAM_SIM) $(BENCH) > $(BUILD)/mutant/build.log 2>&1
	cd $(BUILD)/mutant && ./sim/Vhesdin_bp_smoke_tb > run.log 2>&1 || true
	grep -q 'read_return_within_four_cycles' $(BUILD)/mutant/run.log
	@echo "mutant caught by read_return_within_four_cycles"

# The tile check must fire when the tile gates close while a tile works
mutant_gated_tile:
	mkdir -p $(BUILD)/mutant_gated_tile
	sed 's/tile_enable       <= block_active;/tile_enable       <= block_active \&\& !tile_enable;/' \
	    $(REPO)/rtl/top/clock_control.sv > $(BUILD)/mutant_gated_tile/clock_control.sv
	! cmp -s $(REPO)/rtl/top/clock_control.sv $(BUILD)/mutant_gated_tile/clock_control.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/mutant_gated_tile/sim $(RTL_LIB) \
	    $(filter-out %/clock_control.sv,$(RTL_TOP)) $(BUILD)/mutant_gated_tile/clock_control.sv \
	    $(SRAM_SIM) $(BENCH) > $(BUILD)/mutant_gated_tile/build.log 2>&1
	cd $(BUILD)/mutant_gated_tile && ./sim/Vhesdin_bp_smoke_tb > run.log 2>&1 || true
	grep -q 'tile_quiet_when_gated' $(BUILD)/mutant_gated_tile/run.log
	@echo "mutant caught by tile_quiet_when_gated"

# The view word check must fire when the sequencer loses its retire count.
# Only the top-level bench with the real tiles keeps two views outstanding,
# so this mutant runs its workload, compiled without optimization to build
# in minutes.
RTL_TILE   := $(wildcard $(REPO)/rtl/tile/*.sv)
TOP_BENCH  := $(wildcard $(REPO)/tb/*.sv)
FULL_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
              +define+FUNCTIONAL --top-module hesdin_bp_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

mutant_view_words:
	mkdir -p $(BUILD)/mutant_view_words
	sed 's/outstanding_q <= outstanding_q + 2.(go) - 2.(retire);/outstanding_q <= outstanding_q + 2'"'"'(go);/' \
	    $(REPO)/rtl/top/core_sequencer.sv > $(BUILD)/mutant_view_words/core_sequencer.sv
	! cmp -s $(REPO)/rtl/top/core_sequencer.sv $(BUILD)/mutant_view_words/core_sequencer.sv
	verilator $(FULL_FLAGS) -Mdir $(BUILD)/mutant_view_words/sim $(RTL_LIB) $(RTL_TILE) \
	    $(filter-out %/core_sequencer.sv,$(RTL_TOP)) $(BUILD)/mutant_view_words/core_sequencer.sv \
	    $(SRAM_SIM) sg13g2_slgcp_1_model.sv $(TOP_BENCH) > $(BUILD)/mutant_view_words/build.log 2>&1
	cd $(REPO) && $(BUILD)/mutant_view_words/sim/Vhesdin_bp_tb +test=workload +period_ns=7.5 \
	    > $(BUILD)/mutant_view_words/run.log 2>&1 || true
	grep -q 'view_words_after_retire' $(BUILD)/mutant_view_words/run.log
	@echo "mutant caught by view_words_after_retire"

# ----------------------------------------------------------------------
# Synthesis cell count, tiles and SRAMs as black boxes
# ----------------------------------------------------------------------

synth:
	mkdir -p $(BUILD)
	cd $(BUILD) && LIB_DIR=$(LIB_DIR) SRAM_LIB=$(SRAM_LIB) REPO=$(REPO) \
	    yosys -q -l synth.log -c $(CURDIR)/synth_top.tcl
	@awk '/^=== design/ {module = ""} \
	      /^=== / && !/design/ {module = $$2; sub(/\$$.*/, "", module)} \
	      /sg13g2_dfrbpq_1/ && module != "" {flops[module] += $$1} \
	      / cells$$/ && module != "" {cells[module] += $$1} \
	      END {for (m in cells) printf "%-22s %6d cells %5d flops\n", m, cells[m], flops[m]}' \
	    $(BUILD)/modules.txt | sort -k2 -n -r
	@awk '/ cells$$/ {printf "cells in total   %d\n", $$1} \
	      /sg13g2_dfrbpq_1/ {printf "flops            %d\n", $$1} \
	      /^ +[0-9]+ .*(RM_IHPSG13|bp_tile|sg13g2_slgcp_1)/ {printf "  of which %-32s %d\n", $$NF, $$1}' $(BUILD)/cells.txt

# Register to register only: no wires, ideal clocks, no port budgets
timing: synth
	cd $(BUILD) && LIB_DIR=$(LIB_DIR) SRAM_LIB=$(SRAM_LIB) sta -no_init -exit $(CURDIR)/sta_top.tcl > timing.log 2>&1
	grep -A8 'group clk' $(BUILD)/timing.log | tail -4
	grep 'wns' $(BUILD)/timing.log

clean:
	rm -rf $(BUILD)
