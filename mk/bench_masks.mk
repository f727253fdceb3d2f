# RTL bench runs of the half-load mask patterns that design.json has no room for

BENCH_MASKS_DIR := build/bench_masks
# half is the 0x0F case, and every other half-load mask has a half_XX folder.
BENCH_MASKS_TESTS := half $(sort $(notdir $(patsubst %/,%,$(wildcard tests/cases/half_*/))))
BENCH_MASKS_JOBS ?= 4
BENCH_MASKS_BIN := $(BENCH_MASKS_DIR)/obj/bench
BENCH_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_MACRO_MODELS := $(wildcard tb/macros/*.v)
BENCH_CELL_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_KIT_CELLS = $(sort $(shell grep -ohE '\b\w+_ASAP7_75t_(R|L|SL)\b' $(RTL_FILES)))
VERILATOR ?= verilator

.PHONY: bench-masks bench-masks-cases bench-masks-fault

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

# one case for each of the 70 masks with four bits set
bench-masks-cases:
	@missing=""; found=0; \
	for mask in $$(seq 0 255); do \
	  bits=0; \
	  for ((rest = mask; rest; rest &= rest - 1)); do bits=$$((bits + 1)); done; \
	  if [ $$bits -ne 4 ]; then continue; fi; \
	  test=half_$$(printf %02x $$mask); \
	  if [ $$mask -eq 15 ]; then test=half; fi; \
	  case " $(BENCH_MASKS_TESTS) " in \
	    *" $$test "*) found=$$((found + 1)) ;; \
	    *) missing="$$missing $$(printf 0x%02x $$mask)" ;; \
	  esac; \
	done; \
	if [ -n "$$missing" ]; then echo "bench-masks: no half-load case for mask$$missing"; exit 1; fi; \
	test $$found -eq 70 || { echo "bench-masks: $$found half-load masks found, not 70"; exit 1; }

# Runs from the repository root, which holds tests/cases. A run without a
# verdict file counts as failed.
bench-masks: bench-masks-cases $(BENCH_MASKS_BIN)
	@rm -rf $(BENCH_MASKS_DIR)/runs
	@mkdir -p $(BENCH_MASKS_DIR)/runs
	@printf '%s\n' $(BENCH_MASKS_TESTS) | xargs -n 1 -P $(BENCH_MASKS_JOBS) sh -c \
	  '$(PYTHON) scripts/bench_run.py --binary $(BENCH_MASKS_BIN) --test $$1 --log $(BENCH_MASKS_DIR)/runs/$$1.log \
	   > $(BENCH_MASKS_DIR)/runs/$$1.verdict' run || true
	@passed=0; failed=""; \
	for test in $(BENCH_MASKS_TESTS); do \
	  verdict=$(BENCH_MASKS_DIR)/runs/$$test.verdict; \
	  cat $$verdict 2>/dev/null || echo "bench_run: $$test gave no verdict"; \
	  if grep -q "^bench_run: $$test BENCH PASS " $$verdict 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed="$$failed $$test"; fi; \
	done; \
	echo "bench-masks: $$passed of $(words $(BENCH_MASKS_TESTS)) half-load runs passed"; \
	if [ -n "$$failed" ]; then echo "bench-masks: not passed:$$failed"; exit 1; fi

# Broken runs that must fail: a test name the bench does not know, a
# half-load name with no case folder, and scratch copies of cases: half_55
# with one expected dHidden beat changed, half_5a with operands.txt naming an
# absent folder, half_3c with another mask, and half_3c as half_ff, whose
# mask has eight bits set. The copies are run from a scratch root, since the
# bench reads tests/cases from where it runs.
BENCH_MASKS_FAULT_DIR := $(BENCH_MASKS_DIR)/fault
BENCH_MASKS_FAULT_ROOT := $(BENCH_MASKS_FAULT_DIR)/root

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
	@mkdir -p $(BENCH_MASKS_FAULT_ROOT)/tests/cases
	$(call bench_masks_expect_failure,half_5g,.,unknown test half_5g)
	$(call bench_masks_expect_failure,half_0f,$(BENCH_MASKS_FAULT_ROOT),case half_0f: tests/cases/half_0f/config.hex not found)
	$(PYTHON) tests/faults/bench_bad_case.py half_55 $(BENCH_MASKS_FAULT_ROOT) \
	  --expected $(BENCH_MASKS_FAULT_DIR)/half_55.expected
	$(call bench_masks_expect_failure,half_55,$(BENCH_MASKS_FAULT_ROOT),$$(cat $(BENCH_MASKS_FAULT_DIR)/half_55.expected))
	$(PYTHON) tests/faults/bench_bad_case.py half_5a $(BENCH_MASKS_FAULT_ROOT) --operands absent \
	  --expected $(BENCH_MASKS_FAULT_DIR)/half_5a.expected
	$(call bench_masks_expect_failure,half_5a,$(BENCH_MASKS_FAULT_ROOT),$$(cat $(BENCH_MASKS_FAULT_DIR)/half_5a.expected))
	$(PYTHON) tests/faults/bench_bad_case.py half_3c $(BENCH_MASKS_FAULT_ROOT) --mask 0xc3 \
	  --expected $(BENCH_MASKS_FAULT_DIR)/half_3c.expected
	$(call bench_masks_expect_failure,half_3c,$(BENCH_MASKS_FAULT_ROOT),$$(cat $(BENCH_MASKS_FAULT_DIR)/half_3c.expected))
	$(PYTHON) tests/faults/bench_bad_case.py half_3c $(BENCH_MASKS_FAULT_ROOT) --name half_ff --mask 0xff \
	  --expected $(BENCH_MASKS_FAULT_DIR)/half_ff.expected
	$(call bench_masks_expect_failure,half_ff,$(BENCH_MASKS_FAULT_ROOT),$$(cat $(BENCH_MASKS_FAULT_DIR)/half_ff.expected))
	@echo "bench-masks-fault: all six broken runs failed, as they must"
