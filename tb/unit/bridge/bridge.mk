BUILD ?= build
BRIDGE_BUILD := $(BUILD)/bridge

BRIDGE_RTL := rtl/common/fyne_pkg.sv rtl/common/sync_bit.sv \
              rtl/bridge/bridge_fifo.sv rtl/bridge/command_parser.sv rtl/bridge/ft601_port.sv rtl/bridge/regbus_cdc.sv \
              rtl/bridge/regbus_master.sv rtl/bridge/command_engine.sv rtl/bridge/bridge_top.sv

# The read engine of the mem domain is simulated with the bridge, and the
# clock path with PLL D and its lock reset.
BRIDGE_TB_RTL := rtl/mem/mem_fifo.sv rtl/mem/host_read.sv rtl/top/domain_reset.sv sim/ecp5/TRELLIS_IO.v \
                 sim/ecp5/DELAYG.v sim/ecp5/EHXPLLL.v sim/ecp5/DCCA.v sim/ecp5/LUT4.v

.PHONY: tb-bridge ooc-bridge pins-bridge

# UNIT TEST
$(BRIDGE_BUILD)/tb/tb_bridge: $(BRIDGE_RTL) $(BRIDGE_TB_RTL) tb/unit/bridge/tb_bridge.sv
	@mkdir -p $(BRIDGE_BUILD)/tb
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module tb_bridge -Mdir $(BRIDGE_BUILD)/tb/obj -o ../tb_bridge \
	  $(BRIDGE_RTL) $(BRIDGE_TB_RTL) tb/unit/bridge/tb_bridge.sv > $(BRIDGE_BUILD)/tb/build.log 2>&1 \
	  || { tail -20 $(BRIDGE_BUILD)/tb/build.log; exit 1; }

# The register and read command crossings alone, under a usb reset swept
# around their request level.
CROSSING_RTL := rtl/common/fyne_pkg.sv rtl/common/sync_bit.sv rtl/bridge/regbus_cdc.sv \
                rtl/mem/mem_fifo.sv rtl/mem/host_read.sv

$(BRIDGE_BUILD)/tb/tb_crossing_reset: $(CROSSING_RTL) tb/unit/bridge/tb_crossing_reset.sv
	@mkdir -p $(BRIDGE_BUILD)/tb
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module tb_crossing_reset -Mdir $(BRIDGE_BUILD)/tb/obj_crossing -o ../tb_crossing_reset \
	  $(CROSSING_RTL) tb/unit/bridge/tb_crossing_reset.sv > $(BRIDGE_BUILD)/tb/build_crossing.log 2>&1 \
	  || { tail -20 $(BRIDGE_BUILD)/tb/build_crossing.log; exit 1; }

tb-bridge: $(BRIDGE_BUILD)/tb/tb_bridge $(BRIDGE_BUILD)/tb/tb_crossing_reset
	$(BRIDGE_BUILD)/tb/tb_bridge | tee $(BRIDGE_BUILD)/tb/run.log | grep -E "^bridge:|ERROR"
	grep -q "^bridge: PASS" $(BRIDGE_BUILD)/tb/run.log
	$(BRIDGE_BUILD)/tb/tb_crossing_reset | tee $(BRIDGE_BUILD)/tb/crossing.log | grep -E "crossing:|ERROR"
	grep -q "^crossing: PASS" $(BRIDGE_BUILD)/tb/crossing.log

# OUT OF CONTEXT TIMING
# Out of context there are no pads. The pad instances become plain gates
# that keep the enable in the timing paths, the input delays become wires,
# and the pin registers stay in the fabric, because nextpnr refuses an I/O
# register without its pad.
SEED ?= 1

ooc-bridge:
	@mkdir -p $(BRIDGE_BUILD)/ooc
	yosys -q -l $(BRIDGE_BUILD)/ooc/synth.log -p "\
	  read_slang --top bridge_top $(BRIDGE_RTL) -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v syn/ecp5_cells.v; \
	  setattr -unset syn_useioff; \
	  synth_ecp5 -nowidelut -top bridge_top; \
	  techmap -map tb/unit/bridge/ooc_tbuf.v t:\$$_TBUF_ t:TRELLIS_IO t:DELAYG; opt_clean; \
	  tee -q -o $(BRIDGE_BUILD)/ooc/utilization.txt stat; \
	  write_json $(BRIDGE_BUILD)/ooc/bridge_top.json" > /dev/null
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED) --freq 133 \
	  --json $(BRIDGE_BUILD)/ooc/bridge_top.json --log $(BRIDGE_BUILD)/ooc/pnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR" $(BRIDGE_BUILD)/ooc/pnr.log; exit 1; }
	grep -E "LUT4|TRELLIS_FF|DP16KD" $(BRIDGE_BUILD)/ooc/utilization.txt
	grep "Max frequency" $(BRIDGE_BUILD)/ooc/pnr.log | tail -6

# PIN REGISTERS
# Synthesized with its pads, every data and byte-enable pad must take T and
# the output word from an I/O register whose input or clock enable is a
# fabric register of its pin group.
pins-bridge:
	@mkdir -p $(BRIDGE_BUILD)/pins
	yosys -q -l $(BRIDGE_BUILD)/pins/synth.log -p "\
	  read_slang --top bridge_top $(BRIDGE_RTL) -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v syn/ecp5_cells.v; \
	  synth_ecp5 -nowidelut -top bridge_top -json $(BRIDGE_BUILD)/pins/bridge_top.json" > /dev/null
	python3 tb/unit/bridge/pin_registers.py $(BRIDGE_BUILD)/pins/bridge_top.json
