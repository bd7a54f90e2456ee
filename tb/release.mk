# RELEASE
# Every item runs in its own make with its output in $(REL_DIR)/NAME.log and
# its exit code and time in NAME.rc, as the CI checks do. An item whose
# target is missing or has no recipe fails.

REL_DIR         := $(BUILD)/release
RELEASE_JOBS    ?= 8
RELEASE_TIMEOUT ?= 14400
RELEASE_ITEMS   ?= tools checkout build synth size-check copy-check tb-full-long tb-full rates ci coverage \
                   netlist-sim four-state pnr-seeds bit

# Full-size cases that run for most of an hour start first, one core each,
# and the others follow the same binary beside them.
TB_FULL_LONG  ?= full_record_stream full_stall_periods full_stall_overrun
TB_FULL_SHORT  = $(filter-out $(TB_FULL_LONG),$(TB_FULL_CASES))

# The token and SDRAM command traces give the readout, pair, pixel and crop
# rates, which the testbench does not print by itself.
RELEASE_TB_PLUSARGS := +trace_tokens +sdram_trace

.PHONY: release release-dry coverage-doc release-tools release-checkout release-tb-full-long release-tb-full release-rates \
        release-ci release-pnr-seeds release-bit

# ITEMS
# An item runs the make target RELEASE_TARGET_NAME, or else the target of its
# own name. A command given as RELEASE_COMMAND_NAME on the command line runs
# instead, which is how a failing item is tried.
RELEASE_TARGET_tools        := release-tools
RELEASE_TARGET_checkout     := release-checkout
RELEASE_TARGET_build        := release-build
RELEASE_TARGET_tb-full-long := release-tb-full-long
RELEASE_TARGET_tb-full      := release-tb-full
RELEASE_TARGET_rates        := release-rates
RELEASE_TARGET_ci           := release-ci
RELEASE_TARGET_coverage     := tb-coverage
RELEASE_TARGET_pnr-seeds    := release-pnr-seeds
RELEASE_TARGET_bit          := release-bit

# Packages are installed as in CI. Whatever is still missing then fails this
# first item by name, ahead of the items that need it.
release-tools:
	-bash scripts/install_packages.sh
	$(MAKE) --no-print-directory tools

release-checkout:
	@test -z "$$(git status --porcelain)" \
	  || { git status --short | head -20; echo "FAIL the checkout has changes"; exit 1; }
	@git rev-parse HEAD

release-build:
	$(MAKE) --no-print-directory -j2 cases tb-build

release-tb-full-long:
	$(MAKE) --no-print-directory tb-full TB_FULL_CASES="$(filter $(TB_FULL_LONG),$(TB_FULL_CASES))" \
	  TB_PLUSARGS="$(RELEASE_TB_PLUSARGS)"

release-tb-full:
	$(MAKE) --no-print-directory tb-full TB_FULL_CASES="$(TB_FULL_SHORT)" \
	  TB_PLUSARGS="$(RELEASE_TB_PLUSARGS)"

release-rates:
	$(PYTHON) scripts/release_summary.py rates --logs $(TB_DIR)/full --cases $(CASE_DIR) \
	  $(TB_FULL_CASES)

# CI runs in a build folder of its own, because its synth check must build
# the netlist itself.
release-ci:
	$(MAKE) --no-print-directory -j$(shell nproc) ci BUILD=$(REL_DIR)/ci

release-pnr-seeds:
	$(MAKE) --no-print-directory -j4 pnr-seeds

# The bitstream comes from the committed seed's own run, which is never
# repeated here.
release-bit:
	@test -f $(TOP_DIR)/seed_$(SEED)/summary.txt \
	  || { echo "FAIL seed $(SEED) has no summary, so it did not meet timing"; exit 1; }
	$(MAKE) --no-print-directory bit

# ORDER
# The long cases, the four-state run and place and route start as soon as
# their inputs exist. CI, coverage and the netlist simulation follow the other
# full-size cases, which keeps the machine near its 15 cores. An ordering
# applies only between two items of the list, so a shorter list runs nothing
# more.
release_after = $(filter $(addprefix release-run-,$(1)),$(addprefix release-run-,$(RELEASE_ITEMS)))

release-run-checkout release-run-four-state: $(call release_after,tools)
release-run-build release-run-synth: $(call release_after,tools checkout)
release-run-tb-full-long: $(call release_after,build)
release-run-tb-full: $(call release_after,build)
release-run-rates: $(call release_after,tb-full-long tb-full)
release-run-ci: $(call release_after,tb-full)
release-run-coverage: $(call release_after,build ci)
release-run-netlist-sim: $(call release_after,synth coverage)
release-run-size-check: $(call release_after,synth)
release-run-copy-check: $(call release_after,synth)
release-run-pnr-seeds: $(call release_after,synth)
release-run-bit: $(call release_after,pnr-seeds)

release-run-%:
	@mkdir -p $(REL_DIR)
	@echo "start $*"
	@start=$$(date +%s); \
	if [ -n '$(RELEASE_COMMAND_$*)' ]; then \
	  timeout $(RELEASE_TIMEOUT) bash -c '$(RELEASE_COMMAND_$*)' > $(REL_DIR)/$*.log 2>&1; rc=$$?; \
	else \
	  timeout $(RELEASE_TIMEOUT) $(MAKE) --no-print-directory $(or $(RELEASE_TARGET_$*),$*) \
	    > $(REL_DIR)/$*.log 2>&1; rc=$$?; \
	fi; \
	if [ $$rc = 0 ] && grep -q "Nothing to be done for '$(or $(RELEASE_TARGET_$*),$*)'" $(REL_DIR)/$*.log; then \
	  echo "release: target $(or $(RELEASE_TARGET_$*),$*) has no recipe" >> $(REL_DIR)/$*.log; rc=3; \
	fi; \
	echo "$$rc $$(( $$(date +%s) - start ))" > $(REL_DIR)/$*.rc; \
	echo "done  $* (exit $$rc)"

release:
	@rm -rf $(REL_DIR) && mkdir -p $(REL_DIR)
	@$(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) $(addprefix release-run-,$(RELEASE_ITEMS))
	@$(PYTHON) scripts/release_summary.py summary --folder $(REL_DIR) --out $(REL_DIR)/summary.txt \
	  --commit "$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ' with changes')" \
	  $(RELEASE_ITEMS)

# COVERAGE DOCUMENT
# Written from the data of the last tb-coverage run, in the tree that ran.
coverage-doc:
	$(PYTHON) tb/top/line_coverage.py --info $(TB_DIR)/coverage.info --rtl rtl --doc doc/coverage.rst \
	  --runs $(TB_DIR)/coverage --commit "$$(git rev-parse --short HEAD)"

# DRY RUN
# Each item's target is asked for its commands only, which shows that it
# exists. Nothing is built or checked, so the result is never a release.
release-dry:
	@mkdir -p $(REL_DIR)/dry
	@missing=0; \
	$(foreach item,$(RELEASE_ITEMS),target=$(or $(RELEASE_TARGET_$(item)),$(item)); \
	  if $(MAKE) --no-print-directory -n $$target > $(REL_DIR)/dry/$(item).log 2>&1; then \
	    echo "DRY   $(item): make $$target, $$(grep -c . $(REL_DIR)/dry/$(item).log) lines of commands"; \
	  else \
	    echo "FAIL  $(item): make $$target: $$(grep -m1 -E 'No rule|rror' $(REL_DIR)/dry/$(item).log)"; \
	    missing=$$((missing + 1)); \
	  fi;) \
	echo "dry run: $$missing of $(words $(RELEASE_ITEMS)) items cannot run, nothing was checked"; \
	test $$missing = 0
