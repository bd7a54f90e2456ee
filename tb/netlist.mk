# NETLIST SIMULATION AND FOUR-STATE RUN

NET_DIR       := $(BUILD)/netlist
NET_CASES     ?= ci_basic ci_band_basic
NET_TIMEOUT   ?= 2400
NET_OPT       ?= OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1
YOSYS_SIM     := $(shell yosys-config --datdir 2>/dev/null)/ecp5

.PHONY: netlist-sim netlist-build netlist-primitives netlist-cells four-state four-state-build four-state-selftest

# PRIMITIVE MODELS
# The block RAM and multiplier models are checked alone in the modes that the
# netlist uses before the netlist runs on them.
netlist-primitives:
	@mkdir -p $(NET_DIR)
	@iverilog -g2012 -o $(NET_DIR)/primitives.vvp -s primitives_tb tb/netlist/primitives_tb.sv \
	  sim/ecp5/DP16KD.v sim/ecp5/MULT18X18D.v > $(NET_DIR)/primitives.log 2>&1 \
	  && vvp -n $(NET_DIR)/primitives.vvp >> $(NET_DIR)/primitives.log 2>&1; \
	  grep -h "^FAIL" $(NET_DIR)/primitives.log | head -5; \
	  grep -q "^primitives: PASS" $(NET_DIR)/primitives.log \
	  || { echo "netlist-primitives: FAIL ($(NET_DIR)/primitives.log)"; exit 1; }
	@grep "^primitives: PASS" $(NET_DIR)/primitives.log | sed 's/^primitives/netlist-primitives/'

# FLATTENED CELLS
# A small design is synthesized, and its netlist runs once on the library
# models and once as flatten_cells.py writes it, on the same random inputs.
CELLS_DIR := $(NET_DIR)/cells

netlist-cells:
	@mkdir -p $(CELLS_DIR)
	@yosys -q -l $(CELLS_DIR)/yosys.log -p "\
	  read_slang tb/netlist/cells_design.sv; synth_ecp5 -nowidelut -top cells_design; \
	  rename cells_design cells_design_library; write_verilog -noattr $(CELLS_DIR)/library.v" > /dev/null \
	  || { echo "netlist-cells: FAIL (synthesis)"; exit 1; }
	@sed 's/^module cells_design_library/module cells_design_flat/' $(CELLS_DIR)/library.v > $(CELLS_DIR)/cells.v
	@$(PYTHON) tb/netlist/flatten_cells.py $(CELLS_DIR)/cells.v $(CELLS_DIR)/flat.v > $(CELLS_DIR)/flatten.log \
	  || { cat $(CELLS_DIR)/flatten.log; echo "netlist-cells: FAIL (flatten_cells.py)"; exit 1; }
	@iverilog -g2012 -I$(YOSYS_SIM) -o $(CELLS_DIR)/cells.vvp -s cells_tb tb/netlist/cells_tb.sv \
	  $(CELLS_DIR)/library.v $(CELLS_DIR)/flat.v tb/netlist/yosys_cells.v > $(CELLS_DIR)/cells.log 2>&1 \
	  && vvp -n $(CELLS_DIR)/cells.vvp >> $(CELLS_DIR)/cells.log 2>&1; \
	  grep -h "^FAIL" $(CELLS_DIR)/cells.log | head -5; \
	  grep -q "^cells: PASS" $(CELLS_DIR)/cells.log \
	  || { echo "netlist-cells: FAIL ($(CELLS_DIR)/cells.log)"; exit 1; }
	@echo "netlist-cells: PASS ($$(cat $(CELLS_DIR)/flatten.log | sed 's/^flattened: //'), $$(grep -o '[0-9]* compares' $(CELLS_DIR)/cells.log))"

# SYNTHESIZED NETLIST
# The netlist is written from the synthesis result of the flow. The I/O
# register models take no GSR parameter, which has no meaning in simulation.
# The pads become netlist_pad (yosys_cells.v), because Verilator refuses the
# library's pad model on an inout pin. The occupancy FIFO's write pointer,
# hold and reset are copied to plain names, because the valid and ready nets
# that the RTL testbench probes do not keep their names through LUT mapping.
NET_VERILOG := $(NET_DIR)/fyne_top_netlist.v
NET_CELLS   := $(NET_DIR)/fyne_top_cells.v

$(NET_CELLS): $(TOP_JSON) tb/netlist.mk
	@mkdir -p $(NET_DIR)
	yosys -q -l $(NET_DIR)/netlist.log -p "\
	  read_json $(TOP_JSON); \
	  setparam -unset GSR t:ODDRX1F t:ODDRX2F t:IDDRX1F; \
	  chtype -set netlist_pad t:TRELLIS_IO; \
	  add -wire probe_token_count 6; connect -set probe_token_count \u_occ_fifo.wr_bin; \
	  add -wire probe_token_hold 1; connect -set probe_token_hold \u_occ_fifo.wr_hold; \
	  add -wire probe_token_reset 1; connect -set probe_token_reset \u_occ_fifo.wr_rst; \
	  rename $(TOP) $(TOP)_netlist; \
	  write_verilog -noattr $@.tmp" > /dev/null \
	  || { tail -20 $(NET_DIR)/netlist.log; exit 1; }
	mv $@.tmp $@

# Flip-flops, lookup tables and distributed RAMs are written out as always
# blocks and assignments (flatten_cells.py).
$(NET_VERILOG): $(NET_CELLS) tb/netlist/flatten_cells.py
	$(PYTHON) tb/netlist/flatten_cells.py $< $@.tmp
	mv $@.tmp $@

# TESTBENCH ON THE NETLIST
# The CCU2C carry model is read in place from the installed yosys library
# through yosys_cells.v. Every flip-flop and distributed RAM of the netlist
# has its start value, so the other variables start at zero (--x-initial 0),
# which keeps random start-up code out of the C++. The evaluation code is
# compiled with -O1 and the start-up code with -O0. At -O0 throughout the
# compile takes half the time and the run more than five times as long.
NET_OBJ   := $(NET_DIR)/obj
NET_BIN   := $(NET_OBJ)/Vtb_top
NET_PRIMS := $(filter-out sim/ecp5/LUT4.v sim/ecp5/TRELLIS_IO.v,$(sort $(wildcard sim/ecp5/*.v)))
NET_TB    := rtl/common/fyne_pkg.sv $(filter-out $(TB_RTL),$(TB_SRC))
NET_WRAP  := tb/netlist/fyne_top_netlist_wrap.sv tb/netlist/yosys_cells.v

netlist-build: $(NET_BIN)

$(NET_BIN): $(NET_VERILOG) $(NET_TB) $(NET_PRIMS) $(NET_WRAP) tb/lint.vlt tb/netlist.mk
	@mkdir -p $(NET_OBJ)
	@test -f $(YOSYS_SIM)/common_sim.vh || { echo "netlist-sim: FAIL (no yosys cell library at $(YOSYS_SIM))"; exit 1; }
	/usr/bin/time -f "%e s %M KB" -o $(NET_DIR)/build.time \
	$(VERILATOR) --binary --timing --timescale 1ps/1fs -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_top -Mdir $(NET_OBJ) -O2 --x-assign 0 --x-initial 0 \
	  +incdir+$(YOSYS_SIM) $(addprefix -MAKEFLAGS ,$(NET_OPT)) tb/lint.vlt $(NET_TB) $(NET_WRAP) $(NET_VERILOG) $(NET_PRIMS) \
	  > $(NET_DIR)/build.log 2>&1 || { tail -40 $(NET_DIR)/build.log; exit 1; }

# A short frame, and frames with their bands, run side by side, one core each.
netlist-sim:
	@$(MAKE) --no-print-directory netlist-primitives || { echo "netlist-sim: FAIL (primitive models)"; exit 1; }
	@$(MAKE) --no-print-directory netlist-cells || { echo "netlist-sim: FAIL (flattened cells)"; exit 1; }
	@$(MAKE) --no-print-directory $(NET_BIN) || { echo "netlist-sim: FAIL (netlist or testbench did not build)"; exit 1; }
	@mkdir -p $(NET_DIR)/runs
	$(PYTHON) -m fyne_model.cases --out $(CASE_DIR) $(patsubst %,tests/cases/%.json,$(NET_CASES)) \
	  > $(NET_DIR)/cases.log 2>&1 || { echo "netlist-sim: FAIL (cases $(NET_CASES) not generated)"; exit 1; }
	@for name in $(NET_CASES); do \
	  ( /usr/bin/time -f "%e %M" -o $(NET_DIR)/$$name.time \
	    $(PYTHON) tb/top/run_cases.py --bin $(NET_BIN) --cases $(CASE_DIR) --out $(NET_DIR)/runs \
	    --timeout $(NET_TIMEOUT) --jobs 1 $$name > $(NET_DIR)/$$name.out 2>&1; echo $$? > $(NET_DIR)/$$name.rc ) & \
	done; wait; \
	failed=0; \
	for name in $(NET_CASES); do \
	  $(PYTHON) tb/netlist/verdict.py netlist-sim --case $$name --rc "$$(cat $(NET_DIR)/$$name.rc 2>/dev/null || echo 99)" \
	    --log $(NET_DIR)/runs/$$name.log --time $(NET_DIR)/$$name.time || failed=1; \
	done; exit $$failed

# FOUR-STATE RUN
# Icarus runs an RTL-level netlist of the whole image. A register or memory
# starts at its start value in the RTL or else at its asynchronous reset
# value, as configuration leaves it on the device. Every other one starts as
# X until it is first written.
# FOUR_PLANT names the register whose reset and start value are removed in a
# copy, for the check's own test.
FOUR_DIR     := $(BUILD)/four_state
FOUR_NETLIST := $(FOUR_DIR)/fyne_top_rtlnet.v
FOUR_PRIMS   := $(sort $(wildcard sim/ecp5/*.v))
FOUR_BENCH   := tb/netlist/four_state_tb.sv
FOUR_LIMIT   ?= 3600
FOUR_PLANT   ?= u_mem.u_core.u_writer.record_pushed
FOUR_CASE    ?= four_state_band
FOUR_INPUTS  := $(FOUR_DIR)/inputs

$(FOUR_DIR)/fyne_top_rtl.v: $(SYN_RTL) syn/ecp5_cells.v tb/netlist.mk
	@mkdir -p $(FOUR_DIR)
	yosys -q -l $(FOUR_DIR)/netlist.log -p "\
	  read_slang --top $(TOP) $(SLANG_FLAGS) $(SYN_RTL) -v $(ECP5_CELLS); \
	  hierarchy -top $(TOP); proc; flatten; simplemap t:\$$bwmux; opt_clean; \
	  setparam -unset GSR t:ODDRX1F t:ODDRX2F t:IDDRX1F; \
	  rename $(TOP) $(TOP)_rtlnet; \
	  write_verilog -noattr $@.tmp" > /dev/null \
	  || { tail -20 $(FOUR_DIR)/netlist.log; exit 1; }
	mv $@.tmp $@

# Reset values as start values.
$(FOUR_NETLIST): $(FOUR_DIR)/fyne_top_rtl.v tb/netlist/reset_start.py
	$(PYTHON) tb/netlist/reset_start.py $< $@.tmp
	mv $@.tmp $@

# The case's symbol stream, table images and lists, and the table loads
# that the bench includes.
$(FOUR_INPUTS)/settings.txt: tests/cases/$(FOUR_CASE).json tb/netlist/four_state_inputs.py \
  $(wildcard model/fyne_model/*.py)
	@mkdir -p $(FOUR_DIR)/cases
	$(PYTHON) -m fyne_model.cases --out $(FOUR_DIR)/cases $< > $(FOUR_DIR)/cases.log 2>&1 \
	  || { cat $(FOUR_DIR)/cases.log; exit 1; }
	rm -rf $(FOUR_INPUTS)
	$(PYTHON) tb/netlist/four_state_inputs.py $(FOUR_DIR)/cases/$(FOUR_CASE) $(FOUR_INPUTS)

$(FOUR_DIR)/bench.vvp: $(FOUR_NETLIST) $(FOUR_BENCH) $(FOUR_PRIMS) $(FOUR_INPUTS)/settings.txt
	iverilog -g2012 -I$(FOUR_INPUTS) -o $@.tmp -s four_state_tb $(FOUR_BENCH) $(FOUR_NETLIST) $(FOUR_PRIMS) \
	  > $(FOUR_DIR)/build.log 2>&1 || { tail -20 $(FOUR_DIR)/build.log; exit 1; }
	mv $@.tmp $@

# The planted copy takes the asynchronous reset off one register before the
# start values are given. Its run stops at the first unknown sample, which
# must come after the frame's first symbol, so the plant is caught through
# the frame and band traffic.
$(FOUR_DIR)/planted/fyne_top_rtl.v: $(FOUR_DIR)/fyne_top_rtl.v tb/netlist/plant_unreset.py
	@mkdir -p $(@D)
	$(PYTHON) tb/netlist/plant_unreset.py --register '$(FOUR_PLANT)' $< $@

$(FOUR_DIR)/planted/fyne_top_rtlnet.v: $(FOUR_DIR)/planted/fyne_top_rtl.v tb/netlist/reset_start.py
	$(PYTHON) tb/netlist/reset_start.py $< $@

$(FOUR_DIR)/planted/bench.vvp: $(FOUR_DIR)/planted/fyne_top_rtlnet.v $(FOUR_BENCH) $(FOUR_PRIMS) \
  $(FOUR_INPUTS)/settings.txt
	iverilog -g2012 -I$(FOUR_INPUTS) -o $@.tmp -s four_state_tb $(FOUR_BENCH) $< $(FOUR_PRIMS) \
	  > $(FOUR_DIR)/planted/build.log 2>&1 || { tail -20 $(FOUR_DIR)/planted/build.log; exit 1; }
	mv $@.tmp $@

four-state-build: $(FOUR_DIR)/bench.vvp

four-state:
	@command -v iverilog > /dev/null || { echo "four-state: FAIL (iverilog not found)"; exit 1; }
	@$(MAKE) --no-print-directory $(FOUR_DIR)/bench.vvp || { echo "four-state: FAIL (netlist or bench did not build)"; exit 1; }
	@/usr/bin/time -f "%e %M" -o $(FOUR_DIR)/run.time timeout $(FOUR_LIMIT) \
	  vvp -n $(FOUR_DIR)/bench.vvp +inputs=$(FOUR_INPUTS) > $(FOUR_DIR)/run.log 2>&1; \
	  $(PYTHON) tb/netlist/verdict.py four-state --rc $$? --log $(FOUR_DIR)/run.log --time $(FOUR_DIR)/run.time

four-state-selftest:
	@command -v iverilog > /dev/null || { echo "four-state-selftest: FAIL (iverilog not found)"; exit 1; }
	@$(MAKE) --no-print-directory $(FOUR_DIR)/planted/bench.vvp || { echo "four-state-selftest: FAIL (planted copy did not build)"; exit 1; }
	@/usr/bin/time -f "%e %M" -o $(FOUR_DIR)/planted/run.time timeout $(FOUR_LIMIT) \
	  vvp -n $(FOUR_DIR)/planted/bench.vvp +inputs=$(FOUR_INPUTS) +stop_at_unknown \
	  > $(FOUR_DIR)/planted/run.log 2>&1; \
	  $(PYTHON) tb/netlist/verdict.py four-state-selftest --planted --rc $$? \
	  --log $(FOUR_DIR)/planted/run.log --time $(FOUR_DIR)/planted/run.time
