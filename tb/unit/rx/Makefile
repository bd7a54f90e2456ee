ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rx

RTL := $(ROOT)/rtl/common/fyne_pkg.sv \
       $(ROOT)/rtl/common/sync_bit.sv \
       $(ROOT)/rtl/common/reset_sync.sv \
       $(ROOT)/rtl/common/async_fifo.sv \
       $(wildcard $(ROOT)/rtl/rx/*.sv)

MODELS := $(addprefix $(ROOT)/sim/ecp5/,ECLKSYNCB.v ECLKBRIDGECS.v CLKDIVF.v DELAYF.v IDDRX2F.v)

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-assign unique --x-initial unique -j 0 -CFLAGS -O1

.PHONY: all run check-fails clean

all: run check-fails

$(BUILD)/obj/Vtb_rx: $(RTL) $(MODELS) tb_rx.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_rx -Mdir $(BUILD)/obj -o Vtb_rx $(RTL) $(MODELS) tb_rx.sv

run: $(BUILD)/obj/Vtb_rx
	cd $(BUILD) && ./obj/Vtb_rx +verilator+seed+7 +verilator+rand+reset+2 > tb_rx.out 2>&1; status=$$?; \
	  cat tb_rx.out; test $$status -eq 0 && grep -q '^PASS' tb_rx.out

# With every pair held at tap 0 the same stimulus must fail.
check-fails: $(BUILD)/obj/Vtb_rx
	cd $(BUILD) && ./obj/Vtb_rx +verilator+seed+7 +verilator+rand+reset+2 +hold_all > tb_rx_hold_all.out 2>&1; \
	  status=$$?; tail -3 tb_rx_hold_all.out; \
	  if [ $$status -ne 0 ] && grep -q '^\[.*FAIL tb_rx' tb_rx_hold_all.out; then \
	    echo "PASS check-fails: the untrained link fails"; \
	  else echo "FAIL check-fails: the untrained link was not caught"; exit 1; fi

clean:
	rm -rf $(BUILD)/obj $(BUILD)/tb_rx.out $(BUILD)/tb_rx_hold_all.out

# OUT-OF-CONTEXT TIMING
# The core is timed without the I/O primitives, which nextpnr only places at
# pins. rx_clk is asked for 200 MHz and pix_clk for 133 MHz, a third above use.
CORE := $(filter-out %/rx_top.sv %/reset_sync.sv,$(RTL))

# The primitive libraries give slang the LUT4 instance of the core.
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v -v $(ROOT)/syn/ecp5_cells.v

SEEDS := 1 2 3

# Every register input of the synthesized core must sit behind four LUT
# levels or fewer.
.PHONY: depth

depth: $(BUILD)/rx_core.json rx_depth.py
	python3 rx_depth.py $< --limit 4

# Every seed is placed and routed again on each call, and the reports are
# kept when a clock fails, so the failing paths can be read.
.PHONY: timing always

$(BUILD)/rx_core.json: $(CORE) $(ROOT)/syn/ecp5_cells.v
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/rx_core_synth.log -p "read_slang --allow-use-before-declare $(CORE) --top rx_core -v $(ECP5_CELLS); synth_ecp5 -nowidelut -top rx_core -json $@; stat"

$(BUILD)/rx_core_timing_%.json: $(BUILD)/rx_core.json rx_clocks.py always
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --seed $* --freq 200 --pre-pack rx_clocks.py --json $< --report $@ \
	  --log $(BUILD)/rx_core_pnr_$*.log

timing: $(foreach seed,$(SEEDS),$(BUILD)/rx_core_timing_$(seed).json)
	grep -H "Max frequency for clock" $(foreach seed,$(SEEDS),$(BUILD)/rx_core_pnr_$(seed).log)

# The same with the pairs held at the left edge and the register port at the
# right, which brings back the routes across the device.
.PHONY: timing-floor

$(BUILD)/rx_core_floor_%.json: $(BUILD)/rx_core.json rx_clocks.py rx_floor.py always
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --seed $* --freq 200 --pre-pack rx_clocks.py --pre-place rx_floor.py --json $< --report $@ \
	  --log $(BUILD)/rx_core_floor_$*.log

timing-floor: $(foreach seed,$(SEEDS),$(BUILD)/rx_core_floor_$(seed).json)
	grep -H "Max frequency for clock" $(foreach seed,$(SEEDS),$(BUILD)/rx_core_floor_$(seed).log)
