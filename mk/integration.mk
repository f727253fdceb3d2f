# Figures for the integration notes: static IR drop as the sign-off run found
# it, and port timing and clock insertion by corner

SIGNOFF_RUN ?= build/signoff/$(DESIGN)
INTEGRATION_DIR := $(BUILD_DIR)/integration
TIMING_CORNERS := SS TT FF

.PHONY: ir-table ir-table-fault interface-timing interface-timing-fault

IR_TABLE ?= $(INTEGRATION_DIR)/ir_table.txt

ir-table:
	@mkdir -p $(INTEGRATION_DIR)
	$(PYTHON) scripts/ir_table.py $(SIGNOFF_RUN) --output $(IR_TABLE)

# The same analysis at the power of the steady full-load window, from a run
# of the sign-off command's power and ir checks alone
FULL_LOAD_RUN := build/signoff/$(DESIGN)_full_load

.PHONY: ir-full-load
ir-full-load: $(BUILD_DIR)/final.gds
	@mkdir -p $(INTEGRATION_DIR)
	$(SIGNOFF) run signoff/$(DESIGN)_full_load.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(FULL_LOAD_RUN) \
	  2>&1 | tee $(INTEGRATION_DIR)/ir_full_load.log
	@grep -q '^PASS  ir ' $(INTEGRATION_DIR)/ir_full_load.log || { echo "ir-full-load: the ir check did not pass"; exit 1; }
	$(MAKE) --no-print-directory ir-table SIGNOFF_RUN=$(FULL_LOAD_RUN) IR_TABLE=$(INTEGRATION_DIR)/ir_table_full_load.txt

# $(call interface_timing_session,CORNER)
define interface_timing_session
	TIMING_CORNER=$(1) TIMING_LIBS="$(call power_corner_libs,$(1)) $(POWER_MACRO_LIBS)" TIMING_ODB=$(ODB) \
	TIMING_SPEF=$(SPEF) TIMING_SDC=$(FUNC_SDC) TIMING_OUT=$(INTEGRATION_DIR)/ports_$(1).tsv \
	$(OPENROAD) -no_splash -no_init -exit -threads 1 scripts/interface_timing.tcl > $(INTEGRATION_DIR)/ports_$(1).log 2>&1 \
	  || { tail -n 20 $(INTEGRATION_DIR)/ports_$(1).log; echo "interface-timing: the session at $(1) failed"; exit 1; }
endef

# One corner per session, since a latency taken with several corners loaded
# mixes them
interface-timing:
	@test -r "$(ODB)" -a -r "$(SPEF)" || { echo "interface-timing: ODB='$(ODB)' or SPEF='$(SPEF)' is missing"; exit 1; }
	@mkdir -p $(INTEGRATION_DIR)
	@rm -f $(INTEGRATION_DIR)/ports_*.tsv
	@start=$$(date +%s); \
	$(foreach corner,$(TIMING_CORNERS),$(call interface_timing_session,$(corner));) \
	echo "interface timing sessions $$(( $$(date +%s) - start )) s" | tee $(INTEGRATION_DIR)/ports.runtime
	$(PYTHON) scripts/interface_timing.py --sessions $(INTEGRATION_DIR) --signoff $(SIGNOFF_RUN) \
	  --limits signoff/$(DESIGN).limits.toml --output $(INTEGRATION_DIR)/interface_timing.txt

# Broken inputs that each table must reject, for the reason written beside them
# $(call integration_expect_failure,NAME,COMMAND)
define integration_expect_failure
	@if $(2) > $(INTEGRATION_DIR)/faults/$(1).log; then \
	  cat $(INTEGRATION_DIR)/faults/$(1).log; echo "$(1): the table took a broken input"; exit 1; fi
	@tail -n 2 $(INTEGRATION_DIR)/faults/$(1).log
	@grep -qF -f $(INTEGRATION_DIR)/faults/$(1).expected $(INTEGRATION_DIR)/faults/$(1).log \
	  || { echo "$(1): the table failed, but not with '$$(cat $(INTEGRATION_DIR)/faults/$(1).expected)'"; exit 1; }
	@echo "$(1): rejected as expected"
endef

ir-table-fault:
	@mkdir -p $(INTEGRATION_DIR)/faults
	$(PYTHON) tests/faults/ir_bad_input.py no-ir-check $(SIGNOFF_RUN) $(INTEGRATION_DIR)/faults/no_ir_check \
	  --expected $(INTEGRATION_DIR)/faults/no_ir_check.expected
	$(call integration_expect_failure,no_ir_check,$(PYTHON) scripts/ir_table.py $(INTEGRATION_DIR)/faults/no_ir_check \
	  --output $(INTEGRATION_DIR)/faults/no_ir_check.txt)
	$(PYTHON) tests/faults/ir_bad_input.py cut-log $(SIGNOFF_RUN) $(INTEGRATION_DIR)/faults/cut_log \
	  --expected $(INTEGRATION_DIR)/faults/cut_log.expected
	$(call integration_expect_failure,cut_log,$(PYTHON) scripts/ir_table.py $(INTEGRATION_DIR)/faults/cut_log \
	  --output $(INTEGRATION_DIR)/faults/cut_log.txt)

interface-timing-fault:
	@test -r $(INTEGRATION_DIR)/interface_timing.txt || { echo "interface-timing-fault: run make interface-timing first"; exit 1; }
	@mkdir -p $(INTEGRATION_DIR)/faults
	$(PYTHON) tests/faults/timing_bad_input.py cut-session $(INTEGRATION_DIR) $(INTEGRATION_DIR)/faults/cut_session \
	  --expected $(INTEGRATION_DIR)/faults/cut_session.expected
	$(call integration_expect_failure,cut_session,$(PYTHON) scripts/interface_timing.py \
	  --sessions $(INTEGRATION_DIR)/faults/cut_session --signoff $(SIGNOFF_RUN) \
	  --limits signoff/$(DESIGN).limits.toml --output $(INTEGRATION_DIR)/faults/cut_session.txt)
