# The compaction testbench's loss_abort run on RTL copies with one fault in
# the loss queue's abort (tests/faults/break_loss_queue.py names them). Each
# run must fail, with the text that shows the check that caught it. Not in
# CI: each fault is a Verilator build of its own, about 3 minutes. Run it
# with make -j3 to build the three side by side.

BENCH_LOSS_FAULT_DIR := build/bench_loss_fault
BENCH_LOSS_FAULTS := read_pointer drop_offer keep_ring
BENCH_LOSS_FAULT_JOBS ?= 4
BENCH_LOSS_FAULT_TEXT_read_pointer := loss word 1: expected
BENCH_LOSS_FAULT_TEXT_drop_offer := no loss word on offer after it
BENCH_LOSS_FAULT_TEXT_keep_ring := timeout waiting for pass 2 with the loss queue full
BENCH_LOSS_FAULT_TOP := issime_fce_compact_tb
BENCH_LOSS_FAULT_TEST := loss_abort

.PHONY: bench-loss-fault

$(BENCH_LOSS_FAULT_DIR)/%/verdict: FORCE
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_LANES_FILES)" -a -n "$(BENCH_LOSS_FAULT_TEXT_$*)" \
	  || { echo "bench-loss-fault: no RTL files, no $(BENCH_LOSS_FAULT_TOP) in $(SIGNOFF_CONFIG), or no expected text for $*"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(PYTHON) tests/faults/break_loss_queue.py --fault $* --output $(@D)/rtl
	$(PYTHON) scripts/cell_models.py --kit $(BENCH_CELL_KIT) $(addprefix --cell ,$(BENCH_KIT_CELLS)) \
	  --output $(@D)/cells.v
	@$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_LOSS_FAULT_TOP) \
	  -Mdir $(@D)/obj -o bench --build-jobs $(BENCH_LOSS_FAULT_JOBS) \
	  $(@D)/cells.v $(patsubst rtl/%,$(@D)/rtl/%,$(RTL_FILES)) $(BENCH_MACRO_MODELS) $(BENCH_LANES_FILES) \
	  > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; echo "bench-loss-fault: $*: the bench did not build"; exit 1; }
	@if $(PYTHON) scripts/bench_run.py --binary $(@D)/obj/bench --test $(BENCH_LOSS_FAULT_TEST) \
	    --log $(@D)/$(BENCH_LOSS_FAULT_TEST).log > $@.new; then \
	  cat $@.new; echo "bench-loss-fault: $*: the $(BENCH_LOSS_FAULT_TEST) run passed"; exit 1; fi
	@grep -qF "$(BENCH_LOSS_FAULT_TEXT_$*)" $(@D)/$(BENCH_LOSS_FAULT_TEST).log \
	  || { cat $@.new; echo "bench-loss-fault: $*: the run failed, but without '$(BENCH_LOSS_FAULT_TEXT_$*)'"; exit 1; }
	@mv $@.new $@
	@echo "$*: $$(cat $@)"

bench-loss-fault: $(addprefix $(BENCH_LOSS_FAULT_DIR)/,$(addsuffix /verdict,$(BENCH_LOSS_FAULTS)))
	@echo "bench-loss-fault: the $(BENCH_LOSS_FAULT_TEST) run failed on all $(words $(BENCH_LOSS_FAULTS)) faults"
