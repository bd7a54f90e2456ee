# TOP-LEVEL TESTBENCH AND CI

TB_DIR      := $(BUILD)/tb
TB_OBJ      := $(TB_DIR)/obj
TB_BIN      := $(TB_OBJ)/Vtb_top
CASE_DIR    := $(BUILD)/cases
CI_DIR      := $(BUILD)/tb/ci
VERILATOR   ?= verilator
TB_JOBS     ?= $(shell nproc)

# A compiler cache, where one is installed, lets the second model and the
# planted copies reuse every object that their change leaves alone. The
# copies inherit the cache folder from the make that runs them.
ifndef OBJCACHE
OBJCACHE := $(if $(shell command -v ccache),ccache)
endif
CCACHE_DIR ?= $(abspath $(BUILD))/ccache
CCACHE_BASEDIR := $(CURDIR)
export OBJCACHE CCACHE_DIR CCACHE_BASEDIR

# Every check that CI counts. A check whose target or inputs are missing fails.
CI_CHECKS := tools lint model-test cases tb synth size-check copy-check pack pins ci-selftest planted

# Short cases run in CI, full-size cases by tb-full. The four-state run has
# its own case. TB_CASES='$(TB_CAL_CASES)' runs the bring-up calibration
# cases alone.
TB_CASES      ?= $(basename $(notdir $(wildcard tests/cases/ci_*.json)))
TB_FULL_CASES ?= $(filter full_%,$(basename $(notdir $(wildcard tests/cases/*.json))))
TB_CAL_CASES  := $(basename $(notdir $(wildcard tests/cases/ci_cal_*.json)))
TB_TIMEOUT    ?= 1800
TB_PLUSARGS   ?=
TB_PLUSFLAGS   = $(foreach arg,$(TB_PLUSARGS),--plusarg $(arg))

# Package first, then every RTL file, then the primitive models
TB_RTL := rtl/common/fyne_pkg.sv \
          $(filter-out rtl/common/fyne_pkg.sv,$(sort $(shell find rtl -name '*.sv' 2>/dev/null)))
TB_PRIMS := $(sort $(wildcard sim/ecp5/*.v))
TB_SRC := $(TB_RTL) tb/top/tb_pkg.sv tb/top/sensor_head.sv tb/top/ft601_host.sv \
          tb/top/move_controller.sv tb/top/sdram_model.sv tb/top/record_check.sv tb/top/cal_check.sv \
          tb/top/tb_top.sv

# The two-slot ring is a second model of the same sources, for the cases
# whose definition sets record_slots to 2.
TB_OBJ_SLOTS2 := $(TB_DIR)/obj_slots2
TB_BIN_SLOTS2 := $(TB_OBJ_SLOTS2)/Vtb_top
TB_RECORD     ?= 1
TB_SLOTS2_CASES := $(basename $(notdir $(shell grep -l '"record_slots": *2' tests/cases/*.json 2>/dev/null)))
TB_BINS        = $(TB_BIN) $(if $(filter $(TB_SLOTS2_CASES),$(TB_CASES)),$(TB_BIN_SLOTS2))
TB_RUN_FLAGS   = --bin-slots2 $(TB_BIN_SLOTS2) $(if $(filter 0,$(TB_RECORD)),--no-record)

.PHONY: tools tb tb-build tb-full tb-coverage ci ci-checks ci-tb-build ci-cases ci-selftest planted planted-draw print-ci-checks

# TOOLS
tools:
	@for tool in yosys nextpnr-ecp5 ecppack $(VERILATOR) iverilog make g++ $(PYTHON); do \
	  path=$$(command -v $$tool) || { echo "FAIL tool $$tool not found"; exit 1; }; \
	  echo "found $$tool at $$path"; \
	done
	$(VERILATOR) --version
	yosys -V
	nextpnr-ecp5 --version
	$(PYTHON) -c "import numpy, pytest; print('numpy', numpy.__version__, 'pytest', pytest.__version__)"

# LINT
lint:
	bash scripts/lint.sh
	$(PYTHON) scripts/interface_audit.py
	$(PYTHON) scripts/interface_audit.py --selftest

# TESTBENCH
# The second model is built only for a case list that needs it, side by side
# with the first, so it costs little time. Verilator hands its compiles to the
# job server of the make that calls it, so the -j here is what the compiles of
# both models share.
tb-build:
	@$(MAKE) --no-print-directory -j$(TB_JOBS) $(TB_BINS)

$(TB_BIN): $(TB_SRC) $(TB_PRIMS) tb/lint.vlt tb/tb.mk
	@mkdir -p $(TB_OBJ)
	$(VERILATOR) --binary --timing --timescale 1ps/1fs -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_top -Mdir $(TB_OBJ) -O2 --x-assign unique --x-initial unique \
	  -CFLAGS -O1 tb/lint.vlt $(TB_SRC) $(TB_PRIMS) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -40 $(TB_DIR)/build.log; exit 1; }

$(TB_BIN_SLOTS2): $(TB_SRC) $(TB_PRIMS) tb/lint.vlt tb/tb.mk
	@mkdir -p $(TB_OBJ_SLOTS2)
	$(VERILATOR) --binary --timing --timescale 1ps/1fs -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_top -Mdir $(TB_OBJ_SLOTS2) -O2 --x-assign unique --x-initial unique \
	  -DRECORD_SLOTS_2 -CFLAGS -O1 tb/lint.vlt $(TB_SRC) $(TB_PRIMS) > $(TB_DIR)/build_slots2.log 2>&1 \
	  || { tail -40 $(TB_DIR)/build_slots2.log; exit 1; }

tb: tb-build
	$(PYTHON) tb/top/run_cases.py --bin $(TB_BIN) --cases $(CASE_DIR) --out $(TB_DIR)/runs \
	  --timeout $(TB_TIMEOUT) $(TB_RUN_FLAGS) $(TB_PLUSFLAGS) $(TB_CASES)

tb-full: $(TB_BIN)
	$(PYTHON) tb/top/run_cases.py --bin $(TB_BIN) --cases $(CASE_DIR) --out $(TB_DIR)/full \
	  --timeout 14400 --latency $(TB_RUN_FLAGS) $(TB_PLUSFLAGS) $(TB_FULL_CASES)

# LINE COVERAGE
# Both testbench models are built again with line coverage and the same
# defines, and every short case runs on the model that tb gives it. A case
# that fails here fails the target, and so does a total under COVERAGE_MIN.
TB_COV_BIN        := $(TB_DIR)/coverage_obj/Vtb_top
TB_COV_BIN_SLOTS2 := $(TB_DIR)/coverage_obj_slots2/Vtb_top
TB_COV_BINS        = $(TB_COV_BIN) $(if $(filter $(TB_SLOTS2_CASES),$(TB_CASES)),$(TB_COV_BIN_SLOTS2))
TB_COV_TIMEOUT    ?= 7200
COVERAGE_MIN      ?= 90

$(TB_COV_BIN) $(TB_COV_BIN_SLOTS2): $(TB_SRC) $(TB_PRIMS) tb/lint.vlt tb/tb.mk
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ps/1fs -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --coverage-line --top-module tb_top -Mdir $(@D) -O2 --x-assign unique --x-initial unique \
	  $(if $(findstring slots2,$@),-DRECORD_SLOTS_2) -CFLAGS -O1 tb/lint.vlt $(TB_SRC) $(TB_PRIMS) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

tb-coverage:
	@$(MAKE) --no-print-directory -j2 $(TB_COV_BINS)
	rm -rf $(TB_DIR)/coverage && mkdir -p $(TB_DIR)/coverage
	$(PYTHON) tb/top/run_cases.py --bin $(TB_COV_BIN) --bin-slots2 $(TB_COV_BIN_SLOTS2) \
	  --cases $(CASE_DIR) --out $(TB_DIR)/coverage --timeout $(TB_COV_TIMEOUT) --coverage \
	  $(if $(filter 0,$(TB_RECORD)),--no-record) $(TB_PLUSFLAGS) $(TB_CASES); rc=$$?; \
	verilator_coverage --write-info $(TB_DIR)/coverage.info $(TB_DIR)/coverage/*.dat \
	  && $(PYTHON) tb/top/line_coverage.py --info $(TB_DIR)/coverage.info --rtl rtl \
	     --min $(COVERAGE_MIN) && test $$rc = 0

# CHECK SELF-TESTS
ci-selftest: $(TB_BIN)
	$(PYTHON) tb/top/selftest.py --bin $(TB_BIN) --cases $(CASE_DIR) --out $(TB_DIR)/selftest \
	  --baseline $(TB_DIR)/runs $(SELFTEST_FLAGS)

# PLANTED BUGS
# CI passes the results of the unmodified tree; alone, the script checks a copy first.
PLANTED_CASES ?= ci_basic ci_stall ci_record_hold ci_band_basic ci_band_empty_side
planted:
	$(PYTHON) scripts/plant_bugs.py run --table tests/planted_bugs.csv --work $(TB_DIR)/planted \
	  --cases $(CASE_DIR) --tb-cases $(PLANTED_CASES) $(PLANTED_FLAGS)

planted-draw:
	$(PYTHON) scripts/plant_bugs.py draw --table tests/planted_bugs.csv --count $(or $(COUNT),3) \
	  --seed $(or $(SEED),1) $(if $(UNDER),--under $(UNDER)) $(if $(SINCE),--since $(SINCE))

# CI
# Each check runs in its own make with its output in $(CI_DIR)/NAME.log and
# its exit code in NAME.rc, so one failure never stops the others. A phony
# target without a recipe exits 0, so it is turned into a failure here. The
# ordering lines below serialize only the checks that feed each other.
# The tb check runs every short case, 35 to 66 minutes on the 15-core build
# machine beside the self-tests and the planted bugs, whose simulations take
# job slots first, so a check has two hours before it is stopped.
CI_TIMEOUT ?= 7200

# The tb, ci-selftest and planted checks run side by side. Each of their
# simulations first takes one of CI_JOB_SLOTS lock files (tb/top/run_cases.py),
# so together they never run more simulations than the machine has cores for,
# and the wall-clock limit of a case counts only its own run. The self-tests
# and the planted check wait up to CI_WAIT seconds for the verdicts of the
# unmodified tree.
CI_JOB_SLOTS ?= $(shell cores=$$(nproc); echo $$(( cores > 3 ? cores - 2 : 1 )))
CI_WAIT      ?= 6600
CI_FLAGS_planted := PLANTED_FLAGS="--baseline $(CI_DIR) --wait $(CI_WAIT)"
CI_FLAGS_ci-selftest := SELFTEST_FLAGS="--wait $(CI_WAIT)"
# Their few simulations have limits that include the wait for a slot, so they
# take free slots before the cases of the tb check (run_cases.py, JobSlots).
CI_PRIORITY_ci-selftest := first
CI_PRIORITY_planted     := first

# The cases check makes every case in a folder of its own. The checks that
# simulate read the CI cases, which are made first by themselves in a fifth
# of the time.
CI_FLAGS_cases := BUILD=$(CI_DIR)/all

ci-run-%:
	@mkdir -p $(CI_DIR)
	@echo "start $*"
	@start=$$(date +%s); \
	TB_JOB_SLOTS=$(abspath $(CI_DIR))/job_slots TB_JOB_PRIORITY=$(CI_PRIORITY_$*) timeout $(CI_TIMEOUT) \
	  $(MAKE) --no-print-directory $* $(CI_FLAGS_$*) > $(CI_DIR)/$*.log 2>&1; rc=$$?; \
	if [ $$rc = 0 ] && grep -q "Nothing to be done for '$*'" $(CI_DIR)/$*.log; then \
	  echo "ci: target $* has no recipe yet" >> $(CI_DIR)/$*.log; rc=3; \
	fi; \
	echo "$$rc $$(( $$(date +%s) - start ))" > $(CI_DIR)/$*.rc; \
	echo "done  $* (exit $$rc)"

# Both testbench models and the CI cases are made once, before the checks
# that use them. A failed build is left for the tb check to repeat and
# report, and a failed case for the cases check.
ci-tb-build: ci-run-tools
	-@$(MAKE) --no-print-directory tb-build > $(CI_DIR)/tb-build.log 2>&1

ci-cases: ci-run-tools
	-@$(MAKE) --no-print-directory cases-ci > $(CI_DIR)/cases-ci.log 2>&1

ci-run-lint ci-run-model-test ci-run-cases ci-run-synth ci-run-pins: ci-run-tools
ci-run-tb ci-run-ci-selftest ci-run-planted: ci-cases ci-tb-build
ci-run-pack: ci-run-synth
ci-run-size-check: ci-run-synth
ci-run-copy-check: ci-run-synth

# Old testbench runs are removed, so that the self-tests see only this run's.
ci-checks:
	@rm -rf $(CI_DIR) $(TB_DIR)/runs && mkdir -p $(CI_DIR)/job_slots
	@cd $(CI_DIR)/job_slots && touch $$(seq $(CI_JOB_SLOTS))
	@$(MAKE) --no-print-directory -k $(addprefix ci-run-,$(CI_CHECKS))

ci: ci-checks
	@$(PYTHON) scripts/ci_summary.py $(CI_DIR) $(CI_CHECKS)

print-ci-checks:
	@echo $(CI_CHECKS)
