# Token compaction testbench at 4 lanes, and its runs that compact tiles

BENCH_LANES_COUNT ?= 4
BENCH_LANES_DIR ?= build/bench_lanes/lanes$(BENCH_LANES_COUNT)
# A scratch copy of the RTL folder can stand in for rtl, for a broken build.
BENCH_LANES_RTL ?= rtl
BENCH_LANES_JOBS ?= 4
# A run is a test name, with :SEED for a seed other than the bench's default.
BENCH_LANES_RUNS ?= rows rows_wide sparse ignored sequence both_groups core_reset:1 core_reset:2 gaps:1 gaps:2 gaps:3 loss_abort
BENCH_LANES_TOP := issime_fce_compact_tb
BENCH_LANES_BIN := $(BENCH_LANES_DIR)/obj/bench
BENCH_LANES_FILES = $(shell $(PYTHON) -c 'import sys, tomllib; \
  benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []); \
  print(" ".join(name for bench in benches if bench["top"] == sys.argv[2] for name in bench["files"]))' \
  $(SIGNOFF_CONFIG) $(BENCH_LANES_TOP))
BENCH_LANES_RTL_FILES = $(patsubst rtl/%,$(BENCH_LANES_RTL)/%,$(RTL_FILES))
# The build's own copy of the RTL, with the top's LANES set
BENCH_LANES_COPY = $(addprefix $(BENCH_LANES_DIR)/rtl/,$(notdir $(RTL_FILES)))
BENCH_LANES_KIT_CELLS = $(sort $(shell grep -ohE '\b\w+_ASAP7_75t_(R|L|SL)\b' $(BENCH_LANES_RTL_FILES)))

.PHONY: bench-lanes

# Bench build
$(BENCH_LANES_DIR)/bench.inputs: FORCE
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_LANES_FILES)" \
	  || { echo "bench-lanes: no RTL files in $(DESIGN_JSON) or no $(BENCH_LANES_TOP) in $(SIGNOFF_CONFIG)"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(BENCH_LANES_RTL_FILES) $(BENCH_LANES_FILES) $(BENCH_MACRO_MODELS) scripts/cell_models.py scripts/gate_netlist.py; \
	  echo "LANES=$(BENCH_LANES_COUNT) $(BENCH_LANES_KIT_CELLS)"; $(VERILATOR) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_LANES_BIN): $(BENCH_LANES_DIR)/bench.inputs
	@echo "== bench-lanes: Verilator build at LANES = $(BENCH_LANES_COUNT) from $(BENCH_LANES_RTL)"
	@rm -rf $(BENCH_LANES_DIR)/obj $(BENCH_LANES_DIR)/rtl
	@mkdir -p $(BENCH_LANES_DIR)/rtl
	cp $(BENCH_LANES_RTL_FILES) $(BENCH_LANES_DIR)/rtl/
	sed -i -E 's/^( *parameter int LANES = )[0-9]+$$/\1$(BENCH_LANES_COUNT)/' $(BENCH_LANES_DIR)/rtl/$(DESIGN).sv
	@grep -qE '^ *parameter int LANES = $(BENCH_LANES_COUNT)$$' $(BENCH_LANES_DIR)/rtl/$(DESIGN).sv \
	  || { echo "bench-lanes: no LANES parameter set in the copy of $(DESIGN).sv"; exit 1; }
	$(PYTHON) scripts/cell_models.py --kit $(BENCH_CELL_KIT) $(addprefix --cell ,$(BENCH_LANES_KIT_CELLS)) \
	  --output $(BENCH_LANES_DIR)/cells.v
	@start=$$(date +%s); \
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_LANES_TOP) \
	  -GLANES=$(BENCH_LANES_COUNT) -Mdir $(BENCH_LANES_DIR)/obj -o bench --build-jobs $(BENCH_LANES_JOBS) \
	  $(BENCH_LANES_DIR)/cells.v $(BENCH_LANES_COPY) $(BENCH_MACRO_MODELS) $(BENCH_LANES_FILES) \
	  > $(BENCH_LANES_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_LANES_DIR)/build.log; echo "bench-lanes: the bench did not build"; exit 1; }; \
	echo "bench-lanes build $$(( $$(date +%s) - start )) s" | tee $(BENCH_LANES_DIR)/build.runtime

# Runs from the repository root, which holds tests/cases. A run without a
# verdict counts as failed.
bench-lanes: $(BENCH_LANES_BIN)
	@rm -rf $(BENCH_LANES_DIR)/runs
	@mkdir -p $(BENCH_LANES_DIR)/runs
	@printf '%s\n' $(BENCH_LANES_RUNS) | xargs -n 1 -P $(BENCH_LANES_JOBS) sh -c \
	  'seed=""; case $$1 in *:*) seed="--seed $${1#*:}" ;; esac; file=$$(echo $$1 | tr : _); \
	   $(PYTHON) scripts/bench_run.py --binary $(BENCH_LANES_BIN) --test $${1%%:*} $$seed \
	     --log $(BENCH_LANES_DIR)/runs/$$file.log > $(BENCH_LANES_DIR)/runs/$$file.verdict' run || true
	@passed=0; failed=""; \
	for run in $(BENCH_LANES_RUNS); do \
	  verdict=$(BENCH_LANES_DIR)/runs/$$(echo $$run | tr : _).verdict; \
	  if [ -s $$verdict ]; then cat $$verdict; else echo "bench_run: $$run gave no verdict"; fi; \
	  if grep -q "^bench_run: .* BENCH PASS in " $$verdict 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed="$$failed $$run"; fi; \
	done; \
	echo "bench-lanes: $$passed of $(words $(BENCH_LANES_RUNS)) runs passed at LANES = $(BENCH_LANES_COUNT)"; \
	if [ -n "$$failed" ]; then echo "bench-lanes: not passed:$$failed"; exit 1; fi
