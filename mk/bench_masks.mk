# RTL bench runs of the half-load mask patterns that design.json has no room for

BENCH_MASKS_DIR := build/bench_masks
BENCH_MASKS_TESTS := half_55 half_f0 half_33 half_99
BENCH_MASKS_JOBS ?= 3
BENCH_MASKS_BIN := $(BENCH_MASKS_DIR)/obj/bench
BENCH_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_MACRO_MODELS := $(wildcard tb/macros/*.v)
BENCH_CELL_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_KIT_CELLS = $(sort $(shell grep -ohE '\b\w+_ASAP7_75t_(R|L|SL)\b' $(RTL_FILES)))
VERILATOR ?= verilator

.PHONY: bench-masks bench-masks-fault

# Bench build
$(BENCH_MASKS_DIR)/bench.inputs: FORCE
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)" || { echo "bench-masks: no RTL or bench files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_FILES) $(BENCH_FILES) $(BENCH_MACRO_MODELS) scripts/cell_models.py scripts/gate_netlist.py; \
	  echo "$(BENCH_KIT_CELLS)"; $(VERILATOR) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The clock gates instantiate a kit cell, which takes the kit's model.
$(BENCH_MASKS_BIN): $(BENCH_MASKS_DIR)/bench.inputs
	@echo "== bench-masks: Verilator build"
	@rm -rf $(BENCH_MASKS_DIR)/obj
	$(PYTHON) scripts/cell_models.py --kit $(BENCH_CELL_KIT) $(addprefix --cell ,$(BENCH_KIT_CELLS)) \
	  --output $(BENCH_MASKS_DIR)/cells.v
	@start=$$(date +%s); \
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module issime_fce_tb \
	  -Mdir $(BENCH_MASKS_DIR)/obj -o bench --build-jobs $(BENCH_MASKS_JOBS) \
	  $(BENCH_MASKS_DIR)/cells.v $(RTL_FILES) $(BENCH_MACRO_MODELS) $(BENCH_FILES) > $(BENCH_MASKS_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_MASKS_DIR)/build.log; echo "bench-masks: the bench did not build"; exit 1; }; \
	echo "bench-masks build $$(( $$(date +%s) - start )) s" | tee $(BENCH_MASKS_DIR)/build.runtime

# Runs from the repository root, which holds tests/cases
bench-masks: $(BENCH_MASKS_BIN)
	@rm -rf $(BENCH_MASKS_DIR)/runs
	@failed=""; \
	for test in $(BENCH_MASKS_TESTS); do \
	  $(PYTHON) scripts/bench_run.py --binary $(BENCH_MASKS_BIN) --test $$test \
	    --log $(BENCH_MASKS_DIR)/runs/$$test.log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-masks: not passed:$$failed"; exit 1; fi; \
	echo "bench-masks: every run passed"

# Broken runs that must fail: a test name the bench does not know, and a
# scratch copy of half_55 with one expected dHidden beat changed. The copy is
# run from a scratch root, since the bench reads tests/cases from where it runs.
BENCH_MASKS_FAULT_DIR := $(BENCH_MASKS_DIR)/fault

# $(call bench_masks_expect_failure,TEST,ROOT,EXPECTED TEXT)
define bench_masks_expect_failure
	@if $(PYTHON) scripts/bench_run.py --binary $(BENCH_MASKS_BIN) --test $(1) --root $(2) \
	    --log $(BENCH_MASKS_FAULT_DIR)/$(1).log > $(BENCH_MASKS_FAULT_DIR)/$(1).verdict; then \
	  cat $(BENCH_MASKS_FAULT_DIR)/$(1).verdict; echo "bench-masks-fault: the run of $(1) passed"; exit 1; fi
	@cat $(BENCH_MASKS_FAULT_DIR)/$(1).verdict
	@grep -qF "$(3)" $(BENCH_MASKS_FAULT_DIR)/$(1).log \
	  || { echo "bench-masks-fault: the run of $(1) failed, but without '$(3)'"; exit 1; }
endef

bench-masks-fault: $(BENCH_MASKS_BIN)
	@rm -rf $(BENCH_MASKS_FAULT_DIR)
	@mkdir -p $(BENCH_MASKS_FAULT_DIR)/root
	$(call bench_masks_expect_failure,half_5f,.,unknown test half_5f)
	$(PYTHON) tests/faults/bench_bad_case.py half_55 $(BENCH_MASKS_FAULT_DIR)/root \
	  --expected $(BENCH_MASKS_FAULT_DIR)/half_55.expected
	$(call bench_masks_expect_failure,half_55,$(BENCH_MASKS_FAULT_DIR)/root,$$(cat $(BENCH_MASKS_FAULT_DIR)/half_55.expected))
	@echo "bench-masks-fault: both broken runs failed, as they must"
