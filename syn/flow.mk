# SYNTHESIS, PACKING AND PLACE AND ROUTE

TOP        := fyne_top
TOP_DIR    := $(BUILD)/top
TOP_JSON   := $(TOP_DIR)/$(TOP).json
LPF        := constraints/$(TOP).lpf
TRELLIS_DB ?= /usr/local/share/trellis/database
IODB       := $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json
DEVICE     := --85k --package CABGA381 --speed 8

# The primitive libraries are read for their port and parameter lists only.
# slang needs them to elaborate the PLL, gearbox and LUT instances, and the
# installed library has no LUT4 declaration.
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v -v syn/ecp5_cells.v

# async_fifo names a pointer before its declaration, which slang refuses by default.
SLANG_FLAGS := --allow-use-before-declare

# The committed seed comes first, then the seeds of 1 to 4 other than it.
SEED       ?= 5
SEEDS      := $(SEED) $(filter-out $(SEED),1 2 3 4)

SYN_RTL := rtl/common/fyne_pkg.sv \
           $(filter-out rtl/common/fyne_pkg.sv,$(sort $(shell find rtl -name '*.sv' 2>/dev/null)))

.PHONY: synth size-check copy-check pack pins pnr pnr-seeds crossings endpoints io-timing bit ooc

# SYNTHESIS
# abc9 takes the deepest path of what it maps as the required time of every
# path, and saves area by letting the others grow to that depth. The unit
# modules are therefore mapped one abc9 run each, and the netlist is
# flattened after mapping, so cell names stay those of a flat synthesis.
SYN_UNITS := rx_core* pix_lane* pix_record\$$* pix_site* pix_crop_tap* assign_engine* plan_merge* \
             plan_sched* move_queue\$$* record_writer* host_read* mem_arbiter* sdram_ctrl* \
             command_engine* regbus_master* ft601_port* tx_link*

synth: $(TOP_JSON)

$(TOP_JSON): $(SYN_RTL) syn/ecp5_cells.v syn/flow.mk
	@mkdir -p $(TOP_DIR)
	yosys -l $(TOP_DIR)/synth.log -p "\
	  read_slang --keep-hierarchy --top $(TOP) $(SLANG_FLAGS) $(SYN_RTL) -v $(ECP5_CELLS); \
	  hierarchy -top $(TOP); \
	  setattr -mod -set keep_hierarchy 1 $(SYN_UNITS); \
	  synth_ecp5 -nowidelut -top $(TOP); \
	  setattr -mod -unset keep_hierarchy; \
	  flatten; opt_clean; \
	  write_json $@.tmp; \
	  tee -q -o $(TOP_DIR)/utilization.txt stat" > /dev/null \
	  || { tail -30 $(TOP_DIR)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4|EHXPLLL" $(TOP_DIR)/utilization.txt | tail -n 7

# SIZE CHECK
# The check first runs on a copy of the reference cut by a fifth, where it must
# report growth and fail, so that every run shows it can fail.
SIZE_REFERENCE := syn/size_reference.csv

size-check: $(TOP_JSON)
	$(PYTHON) syn/size_check.py --reference $(SIZE_REFERENCE) --write-cut $(TOP_DIR)/size_cut.csv
	$(PYTHON) syn/size_check.py --netlist $(TOP_JSON) --reference $(TOP_DIR)/size_cut.csv \
	  > $(TOP_DIR)/size_cut.log 2>&1; rc=$$?; cat $(TOP_DIR)/size_cut.log; \
	  test $$rc = 1 && grep -q "^size-check: FAIL, over the limit" $(TOP_DIR)/size_cut.log \
	  || { echo "size-check: the cut reference did not fail the check (exit $$rc)"; exit 1; }
	$(PYTHON) syn/size_check.py --netlist $(TOP_JSON) --reference $(SIZE_REFERENCE)

# COPY CHECK
# Counts the register copies that the RTL relies on, which yosys merges when
# their inputs are equal. The check first runs on a copy of the netlist with
# one copy of every row merged away, where every row must come out short.
COPY_TABLE := syn/copies.csv

copy-check: $(TOP_JSON) $(COPY_TABLE)
	$(PYTHON) syn/copy_check.py --netlist $(TOP_JSON) --table $(COPY_TABLE) \
	  --write-merged $(TOP_DIR)/copy_merged.json > $(TOP_DIR)/copy_merged_write.log
	$(PYTHON) syn/copy_check.py --netlist $(TOP_DIR)/copy_merged.json --table $(COPY_TABLE) \
	  > $(TOP_DIR)/copy_merged.log 2>&1; rc=$$?; cat $(TOP_DIR)/copy_merged.log; \
	  test $$rc = 1 && grep -q "^copy-check: FAIL, \([0-9]*\) of \1 rows short" $(TOP_DIR)/copy_merged.log \
	  || { echo "copy-check: the merged netlist did not fail every row (exit $$rc)"; exit 1; }
	rm -f $(TOP_DIR)/copy_merged.json
	$(PYTHON) syn/copy_check.py --netlist $(TOP_JSON) --table $(COPY_TABLE)

# PACKING
pack: $(TOP_JSON) $(LPF)
	nextpnr-ecp5 $(DEVICE) --json $(TOP_JSON) --lpf $(LPF) --pack-only \
	  --log $(TOP_DIR)/pack.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error" $(TOP_DIR)/pack.log; exit 1; }
	grep -A 30 "Device utilisation" $(TOP_DIR)/pack.log | grep -E "TRELLIS_IO|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL"

# PINS
$(TOP_DIR)/ports.json: $(SYN_RTL)
	@mkdir -p $(TOP_DIR)
	yosys -q -l $(TOP_DIR)/ports.log -p "\
	  read_slang --top $(TOP) $(SLANG_FLAGS) $(SYN_RTL) -v $(ECP5_CELLS); \
	  write_json -selected $@.tmp" -s /dev/null > /dev/null \
	  || { tail -30 $(TOP_DIR)/ports.log; exit 1; }
	mv $@.tmp $@

pins: $(TOP_DIR)/ports.json $(LPF)
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) --ports $< --iodb $(IODB) --top $(TOP)

# PLACE AND ROUTE
# router2 is used because router1 does not converge on this design.
# syn/place_rules.py keeps a few registers in a region of their own.
PNR_FLAGS  := --placer static --router router2 --pre-place syn/place_rules.py

# A seed's summary is written only when its run meets timing, so a failed run
# is repeated by the next make. Its log, report and summary stay in the seed's
# folder for the run record. A seed whose router2 does not converge is stopped
# after PNR_CPU_LIMIT seconds of processor time, because router2 has no
# iteration limit of its own. The limit counts processor time, not wall-clock
# time, so that a seed ends the same way on a loaded machine: in the release
# run of commit 8ec80e3, beside the full-size cases, seeds 1 and 2 ran out of
# a 3,000 s wall-clock limit that they meet alone, and seed 10 took 2,784 s
# against 1,906 s. The kernel ends nextpnr at the limit (exit 137 or 152);
# PNR_WALL_LIMIT only keeps a stalled run from holding the flow.
PNR_CPU_LIMIT  ?= 3000
PNR_WALL_LIMIT ?= 9000

$(TOP_DIR)/seed_%/summary.txt: $(TOP_JSON) $(LPF) syn/place_rules.py syn/place_common.py
	@mkdir -p $(@D)
	rm -f $(@D)/crossings.json
	CROSSINGS_OUT=$(@D)/crossings.json FLOORPLAN_OUT=$(@D)/floorplan.txt \
	/usr/bin/time -f "%e s wall %U s user %S s system %M KB" -o $(@D)/time.txt \
	timeout $(PNR_WALL_LIMIT) bash -c 'ulimit -t $(PNR_CPU_LIMIT) && exec "$$@"' nextpnr \
	  nextpnr-ecp5 $(DEVICE) --json $(TOP_JSON) --lpf $(LPF) $(PNR_FLAGS) --seed $* \
	  --post-route syn/crossings_extract.py \
	  --report $(@D)/report.json --write $(@D)/routed.json --textcfg $(@D)/$(TOP).config \
	  --log $(@D)/pnr.log > /dev/null 2>&1; echo $$? > $(@D)/nextpnr.rc
	@case "$$(cat $(@D)/nextpnr.rc)" in \
	  137|152) echo "FAIL seed $*: stopped after $(PNR_CPU_LIMIT) s of processor time" ;; \
	  124) echo "FAIL seed $*: stopped after $(PNR_WALL_LIMIT) s of wall-clock time" ;; \
	esac
	$(PYTHON) syn/pnr_summary.py --report $(@D)/report.json --log $(@D)/pnr.log \
	  --crossings $(@D)/crossings.json > $(@D)/summary.partial; rc=$$?; cat $(@D)/summary.partial; \
	  test $$rc = 0 -a "$$(cat $(@D)/nextpnr.rc)" = 0
	mv $(@D)/summary.partial $@

# The placement picture is drawn also for a seed that misses timing.
pnr:
	-$(MAKE) --no-print-directory $(TOP_DIR)/seed_$(SEED)/summary.txt
	$(PYTHON) syn/placement_png.py --routed $(TOP_DIR)/seed_$(SEED)/routed.json \
	  --out $(TOP_DIR)/seed_$(SEED)/placement.png
	test -f $(TOP_DIR)/seed_$(SEED)/summary.txt

# The seeds run side by side, because nextpnr uses one core.
# Every seed that meets timing also gets its end points above 90% of the
# period listed, for the run record.
pnr-seeds:
	-$(MAKE) --no-print-directory -k -j4 $(foreach s,$(SEEDS),$(TOP_DIR)/seed_$(s)/summary.txt)
	@for s in $(SEEDS); do \
	  if [ -f $(TOP_DIR)/seed_$$s/summary.txt ]; then \
	    $(MAKE) --no-print-directory endpoints SEED=$$s ENDPOINTS_ABOVE=0.9 \
	      > $(TOP_DIR)/seed_$$s/endpoints.txt || exit 1; \
	    echo "seed $$s end points above 90%:"; cat $(TOP_DIR)/seed_$$s/endpoints.txt; \
	  fi; \
	done
	$(PYTHON) syn/pnr_summary.py --compare $(foreach s,$(SEEDS),$(TOP_DIR)/seed_$(s)/summary.txt)

# CROSSINGS
# Extracts the crossing paths of a routed seed again, for a changed crossing
# list or extraction script, without placing and routing.
crossings:
	CROSSINGS_OUT=$(TOP_DIR)/seed_$(SEED)/crossings.json nextpnr-ecp5 $(DEVICE) \
	  --json $(TOP_DIR)/seed_$(SEED)/routed.json --lpf $(LPF) --run syn/crossings_extract.py \
	  --log $(TOP_DIR)/seed_$(SEED)/crossings.log > /dev/null 2>&1
	$(PYTHON) syn/crossing_check.py $(TOP_DIR)/seed_$(SEED)/crossings.json

# END POINTS
# The worst arrival at every register input of every clock of a routed seed,
# with the nets of the path, for finding every failing path of a run at once.
ENDPOINTS_ABOVE ?= 1.0

endpoints:
	ENDPOINTS_OUT=$(TOP_DIR)/seed_$(SEED)/endpoints.json nextpnr-ecp5 $(DEVICE) \
	  --json $(TOP_DIR)/seed_$(SEED)/routed.json --lpf $(LPF) --run syn/endpoints.py \
	  --log $(TOP_DIR)/seed_$(SEED)/endpoints.log > /dev/null 2>&1
	$(PYTHON) syn/endpoints_summary.py --above $(ENDPOINTS_ABOVE) $(TOP_DIR)/seed_$(SEED)/endpoints.json

# I/O TIMING
# Writes the budget tables of doc/io_timing.rst from a routed seed and fails
# when an interface misses its budget. RUN names the run in the tables.
io-timing:
	$(PYTHON) syn/io_timing.py --log $(TOP_DIR)/seed_$(SEED)/pnr.log \
	  --run "$(or $(RUN),seed $(SEED) of commit $$(git rev-parse --short HEAD))" \
	  --database $(TRELLIS_DB) --out doc/io_timing_tables.rst

# BITSTREAM
bit: $(TOP_DIR)/seed_$(SEED)/summary.txt
	ecppack --compress $(TOP_DIR)/seed_$(SEED)/$(TOP).config $(TOP_DIR)/$(TOP).bit

# ONE UNIT ALONE
# Out-of-context timing leaves the ports unconstrained, which is why only this
# target passes --out-of-context.
OOC_DIR = $(TOP_DIR)/ooc/$(UNIT)

ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" -a -n "$(SRCS)" \
	  || { echo "usage: make ooc UNIT=module FREQ=MHz SRCS=\"files\""; exit 1; }
	@mkdir -p $(OOC_DIR)
	yosys -l $(OOC_DIR)/synth.log -p "\
	  read_slang --top $(UNIT) $(SLANG_FLAGS) rtl/common/fyne_pkg.sv $(SRCS) -v $(ECP5_CELLS); \
	  synth_ecp5 -nowidelut -top $(UNIT) -json $(OOC_DIR)/$(UNIT).json" > /dev/null \
	  || { tail -30 $(OOC_DIR)/synth.log; exit 1; }
	nextpnr-ecp5 $(DEVICE) --json $(OOC_DIR)/$(UNIT).json --out-of-context --placer static \
	  --freq $(FREQ) --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log > /dev/null 2>&1; \
	  rc=$$?; grep -E "^ERROR" $(OOC_DIR)/pnr.log; \
	  $(PYTHON) syn/pnr_summary.py --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log --no-io \
	  && test $$rc = 0
