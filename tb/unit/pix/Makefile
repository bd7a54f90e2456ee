ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/pix
PYTHON    ?= python3
VERILATOR ?= verilator
CASES     ?= origin_zero origin_max origin_mixed extremes stalls skew aborts tables token_full pix_reset \
             back_to_back back_to_back_max close_overlap band_origin_zero band_origin_max band_edges \
             band_tables band_aborts band_pix_reset band_link band_overlap pix_reset_busy
SEED      ?= 1

RTL := $(ROOT)/rtl/common/fyne_pkg.sv $(ROOT)/rtl/pix/pix_defs.sv \
       $(filter-out %/pix_defs.sv,$(sort $(wildcard $(ROOT)/rtl/pix/*.sv)))
BIN := $(BUILD)/obj/Vpix_top
DIV := $(BUILD)/divider/Vpix_drift_divider

.PHONY: all test build cases full divider timing timing-top timing-record clean

all: test crop busy-proof busy-proof-fails room-proof room-proof-fails step-proof step-proof-fails

build: $(BIN)

$(BIN): $(RTL) tb_pix.cpp Makefile
	@mkdir -p $(BUILD)/obj
	$(VERILATOR) --cc --exe --build -j 8 -O2 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module pix_top -Mdir $(BUILD)/obj \
	  -CFLAGS -O1 $(RTL) tb_pix.cpp > $(BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(BUILD)/verilator.log; exit 1; }

$(DIV): $(ROOT)/rtl/common/fyne_pkg.sv $(ROOT)/rtl/pix/pix_drift_divider.sv tb_divider.cpp Makefile
	@mkdir -p $(BUILD)/divider
	$(VERILATOR) --cc --exe --build -j 8 -O2 -Wno-fatal --top-module pix_drift_divider \
	  -Mdir $(BUILD)/divider $(ROOT)/rtl/common/fyne_pkg.sv $(ROOT)/rtl/pix/pix_drift_divider.sv \
	  tb_divider.cpp > $(BUILD)/divider.log 2>&1 || { tail -30 $(BUILD)/divider.log; exit 1; }

divider: $(DIV)
	$(DIV)

cases: $(BUILD)/cases/.done

$(BUILD)/cases/.done: gen_cases.py $(ROOT)/model/fyne_model/detector.py Makefile
	PYTHONPATH=$(ROOT)/model $(PYTHON) gen_cases.py --out $(BUILD)/cases
	@touch $@

test: $(BIN) $(DIV) cases
	@fail=0; $(DIV) || fail=1; for name in $(CASES); do \
	  $(BIN) $(BUILD)/cases/$$name $(SEED) || fail=1; \
	done; exit $$fail

full: $(BIN) cases
	$(BIN) $(BUILD)/cases/full_size $(SEED)

# BUSY PROOF
# Temporal induction over the divider from reset: busy, a register of its
# own, equals state != IDLE in every reachable state. A proof that is not
# decided within 20 steps fails.
BUSY_PROOF := proc; flatten; async2sync; select -set cone w:busy_match %ci*; delete t:* @cone %d; \
              opt_clean; sat -tempinduct -maxsteps 20 -set-at 1 rst 1 -prove busy_match 1 -verify

.PHONY: busy-proof busy-proof-fails

busy-proof:
	@mkdir -p $(BUILD)/proof
	rm -f $(BUILD)/proof/busy.log
	yosys -q -l $(BUILD)/proof/busy.log \
	  -p "read_slang $(ROOT)/rtl/common/fyne_pkg.sv $(ROOT)/rtl/pix/pix_drift_divider.sv busy_proof.sv --top busy_proof" \
	  -p "$(BUSY_PROOF)" > /dev/null 2>&1 \
	  || { echo "FAIL busy-proof"; grep -E "ERROR|FAIL" $(BUILD)/proof/busy.log; exit 1; }
	grep "Induction step proven: SUCCESS" $(BUILD)/proof/busy.log

# The same proof must find a counterexample when the start leaves busy low.
busy-proof-fails:
	@mkdir -p $(BUILD)/proof
	rm -f $(BUILD)/proof/busy_planted.log
	sed "s/busy\( *\)<= 1'b1;/busy\1<= 1'b0;/" $(ROOT)/rtl/pix/pix_drift_divider.sv \
	  > $(BUILD)/proof/divider_planted.sv
	test "$$(diff $(ROOT)/rtl/pix/pix_drift_divider.sv $(BUILD)/proof/divider_planted.sv | grep -c '^>')" = 1 \
	  || { echo "FAIL busy-proof-fails: the planted line was not found exactly once"; exit 1; }
	if yosys -q -l $(BUILD)/proof/busy_planted.log \
	  -p "read_slang $(ROOT)/rtl/common/fyne_pkg.sv $(BUILD)/proof/divider_planted.sv busy_proof.sv --top busy_proof" \
	  -p "$(BUSY_PROOF)" > /dev/null 2>&1; then \
	  echo "FAIL busy-proof-fails: the planted busy was not caught"; exit 1; \
	fi
	grep "model found for base case: FAIL" $(BUILD)/proof/busy_planted.log \
	  || { echo "FAIL busy-proof-fails: no counterexample"; exit 1; }

# ROOM PROOF
# Temporal induction over one crop tap from reset: the FIFO write, whose room
# checks are registered a cycle ahead, equals the direct compare of the write
# pointer with the head pointer of the cycle before. The head pointer is left
# free, so any merger behaviour is covered.
CROP_DEFS  := $(ROOT)/rtl/pix/pix_crop_defs.sv
ROOM_PROOF := proc; flatten; async2sync; select -set cone w:room_match %ci*; delete t:* @cone %d; \
              opt_clean; sat -tempinduct -maxsteps 20 -set-at 1 rst 1 -prove room_match 1 -verify

.PHONY: room-proof room-proof-fails

room-proof:
	@mkdir -p $(BUILD)/proof
	rm -f $(BUILD)/proof/room.log
	yosys -q -l $(BUILD)/proof/room.log \
	  -p "read_slang $(CROP_DEFS) $(ROOT)/rtl/pix/pix_crop_tap.sv room_proof.sv --top room_proof" \
	  -p "$(ROOM_PROOF)" > /dev/null 2>&1 \
	  || { echo "FAIL room-proof"; grep -E "ERROR|FAIL" $(BUILD)/proof/room.log; exit 1; }
	grep "Induction step proven: SUCCESS" $(BUILD)/proof/room.log

# The same proof must find a counterexample when the write picks the wrong
# site room check.
room-proof-fails:
	@mkdir -p $(BUILD)/proof
	rm -f $(BUILD)/proof/room_planted.log
	sed "s/wrote ? site_room_moved : site_room_kept/wrote ? site_room_kept : site_room_moved/" \
	  $(ROOT)/rtl/pix/pix_crop_tap.sv > $(BUILD)/proof/crop_tap_planted.sv
	test "$$(diff $(ROOT)/rtl/pix/pix_crop_tap.sv $(BUILD)/proof/crop_tap_planted.sv | grep -c '^>')" = 1 \
	  || { echo "FAIL room-proof-fails: the planted line was not found exactly once"; exit 1; }
	if yosys -q -l $(BUILD)/proof/room_planted.log \
	  -p "read_slang $(CROP_DEFS) $(BUILD)/proof/crop_tap_planted.sv room_proof.sv --top room_proof" \
	  -p "$(ROOM_PROOF)" > /dev/null 2>&1; then \
	  echo "FAIL room-proof-fails: the planted room check was not caught"; exit 1; \
	fi
	grep "model found for base case: FAIL" $(BUILD)/proof/room_planted.log \
	  || { echo "FAIL room-proof-fails: no counterexample"; exit 1; }

# STEP COPY PROOF
# Temporal induction over the record unit from reset: the step stage's copies
# equal merge_frame[1:0] and ended in every cycle. yosys-slang defines
# SYNTHESIS, so the copies are proved through their LUT4 instances, which the
# project's LUT4 model describes. Memory reads are cut and left free, which
# only widens the proof.
STEP_RTL   := $(ROOT)/rtl/common/fyne_pkg.sv $(ROOT)/rtl/pix/pix_defs.sv $(ROOT)/rtl/pix/pix_crop_defs.sv \
              $(ROOT)/rtl/pix/pix_record_hist.sv
STEP_PROOF := proc; flatten; async2sync; \
              select -set cone w:step_frame w:merge_frame w:step_ended w:ended %u %u %u %ci*; \
              delete t:* @cone %d; delete t:*memrd*; opt_clean; \
              sat -tempinduct -maxsteps 20 -set-at 1 rst 1 -prove step_frame merge_frame[1:0] \
              -prove step_ended ended -verify

.PHONY: step-proof step-proof-fails

step-proof:
	@mkdir -p $(BUILD)/proof
	rm -f $(BUILD)/proof/step.log
	yosys -q -l $(BUILD)/proof/step.log \
	  -p "read_slang $(STEP_RTL) $(ROOT)/rtl/pix/pix_record.sv -v $(ROOT)/sim/ecp5/LUT4.v --top pix_record" \
	  -p "$(STEP_PROOF)" > /dev/null 2>&1 \
	  || { echo "FAIL step-proof"; grep -E "ERROR|FAIL" $(BUILD)/proof/step.log; exit 1; }
	grep "Induction step proven: SUCCESS" $(BUILD)/proof/step.log

# The same proof must find a counterexample when the ended copy is taken a
# cycle late.
step-proof-fails:
	@mkdir -p $(BUILD)/proof
	rm -f $(BUILD)/proof/step_planted.log
	sed "s/step_ended <= step_feed\[2\];/step_ended <= ended;/" $(ROOT)/rtl/pix/pix_record.sv \
	  > $(BUILD)/proof/record_planted.sv
	test "$$(diff $(ROOT)/rtl/pix/pix_record.sv $(BUILD)/proof/record_planted.sv | grep -c '^>')" = 1 \
	  || { echo "FAIL step-proof-fails: the planted line was not found exactly once"; exit 1; }
	if yosys -q -l $(BUILD)/proof/step_planted.log \
	  -p "read_slang $(STEP_RTL) $(BUILD)/proof/record_planted.sv -v $(ROOT)/sim/ecp5/LUT4.v --top pix_record" \
	  -p "$(STEP_PROOF)" > /dev/null 2>&1; then \
	  echo "FAIL step-proof-fails: the late ended copy was not caught"; exit 1; \
	fi
	grep "model found for base case: FAIL" $(BUILD)/proof/step_planted.log \
	  || { echo "FAIL step-proof-fails: no counterexample"; exit 1; }

timing:
	bash timing.sh $(BUILD)/timing lanes site

timing-top:
	bash timing.sh $(BUILD)/timing top

timing-record:
	bash timing.sh $(BUILD)/timing record

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases

include crop.mk
