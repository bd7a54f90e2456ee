CROP_BUILD ?= $(ROOT)/build/pixcrop
CROP_CASES ?= crop_basic crop_origin_max crop_link crop_pressure crop_skew crop_overflow crop_open crop_reset \
              crop_losses crop_row_losses crop_band crop_band_stale crop_band_link crop_cut_lag crop_reset_busy
CROP_BIN   := $(CROP_BUILD)/obj/Vpix_top

.PHONY: crop crop-build crop-cases

crop-build: $(CROP_BIN)

$(CROP_BIN): $(RTL) tb_crop.cpp crop.mk
	@mkdir -p $(CROP_BUILD)/obj
	$(VERILATOR) --cc --exe --build -j 8 -O2 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module pix_top -Mdir $(CROP_BUILD)/obj \
	  -CFLAGS -O1 $(RTL) tb_crop.cpp > $(CROP_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(CROP_BUILD)/verilator.log; exit 1; }

crop-cases: $(CROP_BUILD)/cases/.done

$(CROP_BUILD)/cases/.done: crop_cases.py gen_cases.py $(ROOT)/model/fyne_model/detector.py
	PYTHONPATH=$(ROOT)/model $(PYTHON) crop_cases.py gen --out $(CROP_BUILD)/cases
	@touch $@

# Each case runs to its stream file, and the checker then compares all
# streams with the model, so a bench failure and a stream error both fail.
crop: $(CROP_BIN) crop-cases
	@fail=0; for name in $(CROP_CASES); do \
	  $(CROP_BIN) $(CROP_BUILD)/cases/$$name $(SEED) || fail=1; \
	done; \
	PYTHONPATH=$(ROOT)/model $(PYTHON) crop_cases.py check --out $(CROP_BUILD)/cases $(CROP_CASES) || fail=1; \
	exit $$fail
