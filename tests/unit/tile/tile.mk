# ----------------------------------------------------------------------
# tile.mk
# Build and run the backprojection tile unit test
# ----------------------------------------------------------------------

TILE_DIR   := $(dir $(lastword $(MAKEFILE_LIST)))
TILE_ROOT  := $(abspath $(TILE_DIR)/../../..)
TILE_BUILD ?= $(TILE_ROOT)/build/unit_tile

TILE_RTL := \
    $(TILE_ROOT)/rtl/lib/clock_gate.sv \
    $(wildcard $(TILE_ROOT)/rtl/tile/*.sv)

TILE_BENCH := \
    $(TILE_DIR)/sg13g2_slgcp_1.sv \
    $(TILE_DIR)/tb_bp_tile.sv

TILE_CASES_DIR := $(TILE_BUILD)/cases
TILE_CASES     := $(TILE_CASES_DIR)/workload.hex

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# Contention is the chance, in percent, that each of the other three tiles
# asks for the same bank in a cycle. The rate views need a new word on
# every voxel, and full_rate requires a read on each port in every cycle.
.PHONY: tile_test tile_lint mutant_read_credit

tile_test: tile_lint $(TILE_CASES) $(TILE_BUILD)/obj_8/Vtb_bp_tile $(TILE_BUILD)/obj_4/Vtb_bp_tile \
           $(TILE_BUILD)/obj_5/Vtb_bp_tile $(TILE_BUILD)/obj_16/Vtb_bp_tile
	$(TILE_BUILD)/obj_8/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/workload.hex +tile=0 +contention=0
	$(TILE_BUILD)/obj_8/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/workload.hex +tile=3 +contention=25 +seed=3
	$(TILE_BUILD)/obj_8/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/workload.hex +tile=1 +contention=50 +seed=4
	$(TILE_BUILD)/obj_8/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/edges.hex +tile=0 +contention=0 +shuffle=1 +seed=5
	$(TILE_BUILD)/obj_8/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/edges.hex +tile=1 +contention=40 +shuffle=1 +seed=13 +reset_at=333
	$(TILE_BUILD)/obj_8/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/edges.hex +tile=2 +contention=50 +shuffle=1 +seed=6
	$(TILE_BUILD)/obj_8/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/edges.hex +tile=3 +contention=25 +seed=14
	$(TILE_BUILD)/obj_8/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/boundary.hex +tile=3 +contention=25 +seed=7
	$(TILE_BUILD)/obj_8/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/boundary.hex +tile=2 +contention=25 +seed=12 +reset_at=1500
	$(TILE_BUILD)/obj_4/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/edges.hex +tile=1 +contention=40 +seed=8
	$(TILE_BUILD)/obj_4/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/workload.hex +tile=0 +contention=25 +seed=15
	$(TILE_BUILD)/obj_5/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/boundary.hex +tile=2 +contention=25 +seed=9
	$(TILE_BUILD)/obj_16/Vtb_bp_tile +cases=$(TILE_CASES_DIR)/workload.hex +tile=2 +contention=25 +seed=10
	$(TILE_BUILD)/obj_4/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/rate.hex +tile=0 +contention=0 +full_rate=1
	$(TILE_BUILD)/obj_4/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/rate.hex +tile=3 +contention=0 +full_rate=1
	$(TILE_BUILD)/obj_5/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/rate.hex +tile=1 +contention=0 +full_rate=1
	$(TILE_BUILD)/obj_8/Vtb_bp_tile  +cases=$(TILE_CASES_DIR)/rate.hex +tile=2 +contention=0 +full_rate=1
	$(TILE_BUILD)/obj_16/Vtb_bp_tile +cases=$(TILE_CASES_DIR)/rate.hex +tile=2 +contention=0 +full_rate=1

tile_lint: $(TILE_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	    --top-module bp_tile $(TILE_RTL) $(TILE_DIR)/sg13g2_slgcp_1.sv

$(TILE_CASES): $(TILE_DIR)/tile_cases.py $(TILE_ROOT)/model/hesdin_model.py $(TILE_ROOT)/model/gen_cases.py
	python3 $< --output $(TILE_CASES_DIR)

# ----------------------------------------------------------------------
# Bench builds, one per reuse buffer size
# ----------------------------------------------------------------------

$(TILE_BUILD)/obj_%/Vtb_bp_tile: $(TILE_RTL) $(TILE_BENCH)
	mkdir -p $(TILE_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_bp_tile -GREUSE_ENTRIES=$* -Mdir $(TILE_BUILD)/obj_$* \
	    $(TILE_RTL) $(TILE_BENCH)

# ----------------------------------------------------------------------
# A broken copy that the full-rate run must catch
# ----------------------------------------------------------------------

# A read port that leaves reset with one credit counted as in flight keeps
# four reads in flight instead of five, which costs a cycle in every five
# on a stream of misses but changes no result, so only a run that counts
# the port's read cycles sees it. The copy is built with the largest reuse
# buffer that the requirements allow.
MUTANT_CREDIT := $(TILE_BUILD)/mutant_read_credit

mutant_read_credit: $(TILE_CASES)
	mkdir -p $(MUTANT_CREDIT)
	sed "s/^\( *outstanding <= \)3'd0;$$/\13'd1;/" $(TILE_ROOT)/rtl/tile/tile_read_port.sv \
	    > $(MUTANT_CREDIT)/tile_read_port.sv
	test "$$(diff $(TILE_ROOT)/rtl/tile/tile_read_port.sv $(MUTANT_CREDIT)/tile_read_port.sv | grep -c '^[<>]')" = 2
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_bp_tile -GREUSE_ENTRIES=16 -Mdir $(MUTANT_CREDIT)/obj \
	    $(filter-out %/tile_read_port.sv,$(TILE_RTL)) $(MUTANT_CREDIT)/tile_read_port.sv $(TILE_BENCH) \
	    > $(MUTANT_CREDIT)/build.log 2>&1
	! $(MUTANT_CREDIT)/obj/Vtb_bp_tile +cases=$(TILE_CASES_DIR)/rate.hex +tile=2 +contention=0 +full_rate=1 \
	    > $(MUTANT_CREDIT)/run.log 2>&1
	grep -q 'but the longest run of reads in consecutive cycles is 4' $(MUTANT_CREDIT)/run.log
	@echo "mutant caught by the full-rate run"
