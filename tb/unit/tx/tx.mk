BUILD ?= build
TX_BUILD := $(BUILD)/tx

TX_RTL := rtl/common/fyne_pkg.sv rtl/common/sync_bit.sv rtl/tx/tx_link.sv rtl/tx/tx_top.sv
TX_SIM := sim/ecp5/ODDRX2F.v sim/ecp5/DELAYG.v sim/ecp5/DELAYF.v

.PHONY: tb-tx ooc-tx

# UNIT TEST
$(TX_BUILD)/tb/tb_tx: $(TX_RTL) $(TX_SIM) tb/unit/tx/tb_tx.sv
	@mkdir -p $(TX_BUILD)/tb
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module tb_tx -Mdir $(TX_BUILD)/tb/obj -o ../tb_tx \
	  $(TX_RTL) $(TX_SIM) tb/unit/tx/tb_tx.sv > $(TX_BUILD)/tb/build.log 2>&1 \
	  || { tail -20 $(TX_BUILD)/tb/build.log; exit 1; }

# The second run reverses the forwarded clock's DELAYF model and tells the
# transmitter so, as the mem calibration would.
tb-tx: $(TX_BUILD)/tb/tb_tx
	$(TX_BUILD)/tb/tb_tx | tee $(TX_BUILD)/tb/run.log | grep -E "^tx:|ERROR"
	$(TX_BUILD)/tb/tb_tx +delayf_reverse=u_delay_clock +sense_reversed \
	  | tee $(TX_BUILD)/tb/run_reversed.log | grep -E "^tx:|ERROR"
	grep -q "^tx: PASS" $(TX_BUILD)/tb/run.log
	grep -q "^tx: PASS" $(TX_BUILD)/tb/run_reversed.log

# OUT OF CONTEXT TIMING
# The framing logic alone, without the gearing primitives, at 200 MHz.
SEED ?= 1

ooc-tx:
	@mkdir -p $(TX_BUILD)/ooc
	yosys -q -l $(TX_BUILD)/ooc/synth.log -p "\
	  read_slang --top tx_link rtl/common/fyne_pkg.sv rtl/common/sync_bit.sv rtl/tx/tx_link.sv; \
	  synth_ecp5 -nowidelut -top tx_link -json $(TX_BUILD)/ooc/tx_link.json; \
	  tee -q -o $(TX_BUILD)/ooc/utilization.txt stat" > /dev/null
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED) --freq 200 \
	  --json $(TX_BUILD)/ooc/tx_link.json --log $(TX_BUILD)/ooc/pnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR" $(TX_BUILD)/ooc/pnr.log; exit 1; }
	grep -E "LUT4|TRELLIS_FF" $(TX_BUILD)/ooc/utilization.txt
	grep "Max frequency" $(TX_BUILD)/ooc/pnr.log | tail -1

# The move queue alone, its tx port at 200 MHz and its plan side at 120 MHz.
QUEUE_RTL := rtl/common/fyne_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/plan/move_queue_ram.sv \
             rtl/plan/move_queue.sv

.PHONY: ooc-queue

ooc-queue:
	@mkdir -p $(TX_BUILD)/ooc_queue
	yosys -q -l $(TX_BUILD)/ooc_queue/synth.log -p "\
	  read_slang --top move_queue $(QUEUE_RTL) -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v syn/ecp5_cells.v; \
	  synth_ecp5 -nowidelut -top move_queue -json $(TX_BUILD)/ooc_queue/move_queue.json; \
	  tee -q -o $(TX_BUILD)/ooc_queue/utilization.txt stat" > /dev/null
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED) \
	  --pre-pack tb/unit/plan/clocks.py --json $(TX_BUILD)/ooc_queue/move_queue.json \
	  --log $(TX_BUILD)/ooc_queue/pnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR" $(TX_BUILD)/ooc_queue/pnr.log; exit 1; }
	grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD" $(TX_BUILD)/ooc_queue/utilization.txt
	grep "Max frequency" $(TX_BUILD)/ooc_queue/pnr.log | tail -2

# The same with the output stage held in the transmitter's corner of the
# whole image, which brings back the routes to RAMs along the block RAM row.
.PHONY: ooc-queue-floor

ooc-queue-floor: ooc-queue
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED) \
	  --pre-pack tb/unit/plan/clocks.py --pre-place tb/unit/tx/queue_floor.py \
	  --json $(TX_BUILD)/ooc_queue/move_queue.json --report $(TX_BUILD)/ooc_queue/floor_report.json \
	  --log $(TX_BUILD)/ooc_queue/floor_pnr.log > $(TX_BUILD)/ooc_queue/floor_pnr.out 2>&1 \
	  || { grep -E "ERROR|queue_floor" $(TX_BUILD)/ooc_queue/floor_pnr.out; exit 1; }
	grep "queue_floor:" $(TX_BUILD)/ooc_queue/floor_pnr.out
	grep "Max frequency" $(TX_BUILD)/ooc_queue/floor_pnr.log | tail -2
