ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/plan
PYTHON    ?= python3
VERILATOR ?= verilator
SEED      ?= 7
FREQ      ?= 120
PNR_SEED  ?= 1

COMMON := $(ROOT)/rtl/common/fyne_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/reset_sync.sv \
          $(ROOT)/rtl/common/async_fifo.sv
PLAN   := $(ROOT)/rtl/plan/assign_engine.sv $(ROOT)/rtl/plan/plan_sched.sv \
          $(ROOT)/rtl/plan/plan_merge.sv $(ROOT)/rtl/plan/move_queue_ram.sv $(ROOT)/rtl/plan/move_queue.sv $(ROOT)/rtl/plan/plan_top.sv
# The primitive libraries give slang the LUT4 instances of the queue.
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v -v $(ROOT)/syn/ecp5_cells.v
VFLAGS := --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -O2 \
          --x-assign unique --x-initial unique

SCENARIOS := targets frames overrun resets anomalies records bands repair_timing

export PYTHONPATH := $(ROOT)/model
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all test test-full engine top lint four-state target-proof target-proof-fails timing timing-engine \
        timing-top clean

all: test

test: lint engine top four-state target-proof target-proof-fails

lint:
	$(VERILATOR) --lint-only -Wall --timing --timescale 1ps/1ps --top-module plan_top \
	  $(ROOT)/tb/lint.vlt $(COMMON) $(PLAN)

# ENGINE
$(BUILD)/obj_engine/Vtb_assign_engine: $(ROOT)/rtl/plan/assign_engine.sv tb_assign_engine.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_assign_engine -Mdir $(BUILD)/obj_engine $^ \
	  > $(BUILD)/engine_build.log 2>&1 || { tail -20 $(BUILD)/engine_build.log; exit 1; }

engine: $(BUILD)/obj_engine/Vtb_assign_engine
	$(PYTHON) gen_engine.py --seed $(SEED) --count 2000 --out $(BUILD)/engine_jobs.txt
	$(BUILD)/obj_engine/Vtb_assign_engine +jobs=$(BUILD)/engine_jobs.txt | tee $(BUILD)/engine.log
	grep -q "engine test PASSED" $(BUILD)/engine.log

# FOUR-STATE RESET CHECK
four-state:
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_plan_reset.vvp -s tb_plan_reset $(COMMON) $(PLAN) tb_plan_reset.sv \
	  > $(BUILD)/four_state_build.log 2>&1 || { cat $(BUILD)/four_state_build.log; exit 1; }
	vvp -n $(BUILD)/tb_plan_reset.vvp > $(BUILD)/four_state.log 2>&1; tail -2 $(BUILD)/four_state.log
	grep -q "four-state check PASSED" $(BUILD)/four_state.log

# TARGET CHECK PROOF
# Temporal induction over plan_top, cut down to the cone of the two compares:
# every range flag matches its register, and the scheduler's target check
# equals the full-width check of the same registers.
PROOF := proc; flatten; select -set cone w:flags_match w:check_match %u %ci*; delete t:* @cone %d; \
         opt_clean; sat -tempinduct -prove flags_match 1 -prove check_match 1 -verify

target-proof:
	@mkdir -p $(BUILD)/proof
	yosys -q -l $(BUILD)/proof/target.log \
	  -p "read_slang --allow-use-before-declare $(COMMON) $(PLAN) target_proof.sv --top target_proof -v $(ECP5_CELLS)" \
	  -p "$(PROOF)" > /dev/null 2>&1 || { grep -E "ERROR|FAIL" $(BUILD)/proof/target.log; exit 1; }
	grep "Induction step proven: SUCCESS" $(BUILD)/proof/target.log

# The same proof must fail on a scheduler whose row sum is allowed one too far.
target-proof-fails:
	@mkdir -p $(BUILD)/proof
	sed "s/(target_rows) <= 8'(GRID)/(target_rows) <= 8'(GRID + 1)/" $(ROOT)/rtl/plan/plan_sched.sv \
	  > $(BUILD)/proof/plan_sched_planted.sv
	! cmp -s $(ROOT)/rtl/plan/plan_sched.sv $(BUILD)/proof/plan_sched_planted.sv \
	  || { echo "FAIL target-proof-fails: the planted line was not found"; exit 1; }
	if yosys -q -l $(BUILD)/proof/target_planted.log \
	  -p "read_slang --allow-use-before-declare $(COMMON) $(filter-out %/plan_sched.sv,$(PLAN)) \
	      $(BUILD)/proof/plan_sched_planted.sv target_proof.sv --top target_proof -v $(ECP5_CELLS)" \
	  -p "$(PROOF)" > /dev/null 2>&1; then \
	  echo "FAIL target-proof-fails: the planted row sum was not caught"; exit 1; \
	fi
	grep "model found" $(BUILD)/proof/target_planted.log

# PLANNER
$(BUILD)/obj_top/Vtb_plan_top: $(COMMON) $(PLAN) tb_plan_top.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_plan_top -Mdir $(BUILD)/obj_top $^ \
	  > $(BUILD)/top_build.log 2>&1 || { tail -20 $(BUILD)/top_build.log; exit 1; }

top: $(BUILD)/obj_top/Vtb_plan_top
	$(PYTHON) gen_plan.py --seed $(SEED) --out $(BUILD)/scenarios $(SCENARIOS)
	rm -f $(BUILD)/top.log
	for name in $(SCENARIOS); do \
	  $(BUILD)/obj_top/Vtb_plan_top +case=$(BUILD)/scenarios/$$name >> $(BUILD)/top.log 2>&1; \
	done
	grep "lists on the record stream\|FAILED\|Fatal" $(BUILD)/top.log
	test $$(grep -c "plan_top test PASSED" $(BUILD)/top.log) = $(words $(SCENARIOS))

test-full: $(BUILD)/obj_top/Vtb_plan_top
	$(PYTHON) gen_plan.py --seed $(SEED) --full --out $(BUILD)/scenarios_full $(SCENARIOS)
	rm -f $(BUILD)/top_full.log
	for name in $(SCENARIOS); do \
	  $(BUILD)/obj_top/Vtb_plan_top +case=$(BUILD)/scenarios_full/$$name >> $(BUILD)/top_full.log 2>&1; \
	done
	grep "lists on the record stream\|FAILED\|Fatal" $(BUILD)/top_full.log
	test $$(grep -c "plan_top test PASSED" $(BUILD)/top_full.log) = $(words $(SCENARIOS))

# TIMING
# Each unit is placed and routed alone, out of context, a third above its
# clock: 120 MHz for plan and 200 MHz for the tx side of the move queue.
timing: timing-engine timing-top

timing-engine:
	@mkdir -p $(BUILD)/timing
	yosys -q -l $(BUILD)/timing/engine_yosys.log \
	  -p "read_slang $(ROOT)/rtl/plan/assign_engine.sv --top assign_engine" \
	  -p "synth_ecp5 -nowidelut -top assign_engine -json $(BUILD)/timing/assign_engine.json" -p stat
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(PNR_SEED) \
	  --freq $(FREQ) --json $(BUILD)/timing/assign_engine.json \
	  --report $(BUILD)/timing/assign_engine_report.json > $(BUILD)/timing/engine_pnr.log 2>&1
	grep "Max frequency" $(BUILD)/timing/engine_pnr.log | tail -1

timing-top:
	@mkdir -p $(BUILD)/timing
	yosys -q -l $(BUILD)/timing/top_yosys.log \
	  -p "read_slang $(COMMON) $(PLAN) --top plan_top -v $(ECP5_CELLS)" \
	  -p "synth_ecp5 -nowidelut -top plan_top -json $(BUILD)/timing/plan_top.json" -p stat
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(PNR_SEED) \
	  --pre-pack clocks.py --json $(BUILD)/timing/plan_top.json \
	  --report $(BUILD)/timing/plan_top_report.json > $(BUILD)/timing/top_pnr.log 2>&1
	grep "Max frequency" $(BUILD)/timing/top_pnr.log | tail -2

clean:
	rm -rf $(BUILD)/obj_engine $(BUILD)/obj_top $(BUILD)/scenarios $(BUILD)/scenarios_full $(BUILD)/timing $(BUILD)/proof
