ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/pix
PYTHON    ?= python3
VERILATOR ?= verilator
CASES     ?= origin_zero origin_max origin_mixed extremes stalls skew aborts tables token_full pix_reset \
             back_to_back back_to_back_max close_overlap band_origin_zero band_origin_max band_edges \
             band_tables band_aborts band_pix_reset band_link band_overlap pix_reset_busy token_backlog \
             token_plan_reset grant_plan_reset
SEED      ?= 1

RTL := $(ROOT)/rtl/common/fyne_pkg.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/pix/pix_defs.sv \
       $(filter-out %/pix_defs.sv,$(sort $(wildcard $(ROOT)/rtl/pix/*.sv)))
BIN := $(BUILD)/obj/Vpix_top
DIV := $(BUILD)/divider/Vpix_drift_divider

.PHONY: all test build cases full divider timing timing-top timing-record timing-keys clean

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

# PROOFS
# Each proof is a temporal induction from reset with yosys, and fails unless
# it is decided within 20 steps. Its twin plants one fault in a copy of the
# RTL file and passes only if the same proof then finds a counterexample.
# $(call proof,NAME,FILES,TOP,SCRIPT)
define proof
	@mkdir -p $(BUILD)/proof
	rm -f $(BUILD)/proof/$(1).log
	yosys -q -l $(BUILD)/proof/$(1).log -p "read_slang $(2) --top $(3)" -p "$(4)" > /dev/null 2>&1 \
	  || { echo "FAIL $(1)-proof"; grep -E "ERROR|FAIL" $(BUILD)/proof/$(1).log; exit 1; }
	grep "Induction step proven: SUCCESS" $(BUILD)/proof/$(1).log
endef

# $(call proof_fails,NAME,RTL FILE,SED EXPRESSION,OTHER FILES,TOP,SCRIPT)
define proof_fails
	@mkdir -p $(BUILD)/proof
	rm -f $(BUILD)/proof/$(1)_planted.log
	sed "$(3)" $(2) > $(BUILD)/proof/$(1)_planted.sv
	test "$$(diff $(2) $(BUILD)/proof/$(1)_planted.sv | grep -c '^>')" = 1 \
	  || { echo "FAIL $(1)-proof-fails: the planted line was not found exactly once"; exit 1; }
	if yosys -q -l $(BUILD)/proof/$(1)_planted.log \
	  -p "read_slang $(4) $(BUILD)/proof/$(1)_planted.sv --top $(5)" -p "$(6)" > /dev/null 2>&1; then \
	  echo "FAIL $(1)-proof-fails: the planted fault was not caught"; exit 1; \
	fi
	grep "model found for base case: FAIL" $(BUILD)/proof/$(1)_planted.log \
	  || { echo "FAIL $(1)-proof-fails: no counterexample"; exit 1; }
endef

INDUCTION = sat -tempinduct -maxsteps 20 -set-at 1 rst 1

.PHONY: busy-proof busy-proof-fails room-proof room-proof-fails step-proof step-proof-fails

# The divider's busy, a register of its own, equals state != IDLE. The twin
# leaves busy low at the start.
DIVIDER    := $(ROOT)/rtl/pix/pix_drift_divider.sv
BUSY_PROOF := proc; flatten; async2sync; select -set cone w:busy_match %ci*; delete t:* @cone %d; \
              opt_clean; $(INDUCTION) -prove busy_match 1 -verify

busy-proof:
	$(call proof,busy,$(ROOT)/rtl/common/fyne_pkg.sv $(DIVIDER) busy_proof.sv,busy_proof,$(BUSY_PROOF))

busy-proof-fails:
	$(call proof_fails,busy,$(DIVIDER),s/busy\( *\)<= 1'b1;/busy\1<= 1'b0;/,$(ROOT)/rtl/common/fyne_pkg.sv busy_proof.sv,busy_proof,$(BUSY_PROOF))

# One crop tap's FIFO write, whose room checks are registered a cycle ahead,
# equals the direct compare of the write pointer with the head pointer of the
# cycle before. The head pointer is left free, so any merger behaviour is
# covered. The twin swaps the site room checks.
CROP_DEFS  := $(ROOT)/rtl/pix/pix_crop_defs.sv
CROP_TAP   := $(ROOT)/rtl/pix/pix_crop_tap.sv
ROOM_PROOF := proc; flatten; async2sync; select -set cone w:room_match %ci*; delete t:* @cone %d; \
              opt_clean; $(INDUCTION) -prove room_match 1 -verify

room-proof:
	$(call proof,room,$(CROP_DEFS) $(CROP_TAP) room_proof.sv,room_proof,$(ROOM_PROOF))

room-proof-fails:
	$(call proof_fails,room,$(CROP_TAP),s/wrote ? site_room_moved : site_room_kept/wrote ? site_room_kept : site_room_moved/,$(CROP_DEFS) room_proof.sv,room_proof,$(ROOM_PROOF))

# The record unit's step copies equal merge_frame[1:0] and ended. yosys-slang
# defines SYNTHESIS, so the copies are proved through their LUT4 instances,
# which the project's LUT4 model describes. Memory reads are cut and left
# free, which only widens the proof. The twin takes the ended copy a cycle
# late.
RECORD     := $(ROOT)/rtl/pix/pix_record.sv
STEP_RTL   := $(ROOT)/rtl/common/fyne_pkg.sv $(ROOT)/rtl/pix/pix_defs.sv $(CROP_DEFS) \
              $(ROOT)/rtl/pix/pix_record_hist.sv -v $(ROOT)/sim/ecp5/LUT4.v
STEP_PROOF := proc; flatten; async2sync; \
              select -set cone w:step_frame w:merge_frame w:step_ended w:ended %u %u %u %ci*; \
              delete t:* @cone %d; delete t:*memrd*; opt_clean; \
              $(INDUCTION) -prove step_frame merge_frame[1:0] -prove step_ended ended -verify

step-proof:
	$(call proof,step,$(STEP_RTL) $(RECORD),pix_record,$(STEP_PROOF))

step-proof-fails:
	$(call proof_fails,step,$(RECORD),s/step_ended <= step_feed\[2\];/step_ended <= ended;/,$(STEP_RTL),pix_record,$(STEP_PROOF))

timing:
	bash timing.sh $(BUILD)/timing lanes site

timing-top:
	bash timing.sh $(BUILD)/timing top

timing-record:
	bash timing.sh $(BUILD)/timing record

# The record unit with the eight crop taps, so the key RAM reads into the key
# stages are timed as well. FREQ raises the target to see the check fail.
FREQ  ?= 133
SEEDS ?= 1 2 3

timing-keys:
	FREQ=$(FREQ) SEEDS="$(SEEDS)" bash timing_keys.sh $(BUILD)/timing_keys

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases

include crop.mk
