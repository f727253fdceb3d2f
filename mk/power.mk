# Idle and half-load power ratios at TT, from bench activity on the final netlist

NETLIST ?= $(BUILD_DIR)/final.v
ODB ?= $(BUILD_DIR)/final.odb
SPEF ?= $(BUILD_DIR)/final.spef
POWER_ESTIMATE ?= 0
POWER_JOBS ?= 3
VERILATOR ?= verilator
OPENROAD ?= openroad

POWER_DIR := $(BUILD_DIR)/power
POWER_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(POWER_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(POWER_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
POWER_MACRO_LIBS := $(POWER_NLDM)/fakeram_256x128.lib $(POWER_NLDM)/fakeram7_256x256.lib
POWER_MACRO_MODELS := $(wildcard tb/macros/*.v)
POWER_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# Half load runs at five token masks: 0x0F (half), 0x55, 0xF0, 0x33 and 0x99.
POWER_HALF_SCENARIOS := half half_55 half_f0 half_33 half_99
POWER_SCENARIOS := workload $(POWER_HALF_SCENARIOS) idle
POWER_WINDOWS := workload:pass1 workload:pass2 $(foreach scenario,$(POWER_HALF_SCENARIOS),$(scenario):pass1 $(scenario):pass2) \
  idle:quiet
POWER_SCOPE := fce_power_top/dut

.PHONY: check-power check-power-fault power-activity power-reports power-inputs

# Inputs
power-inputs:
	@test -r "$(NETLIST)" || { echo "check-power: netlist NETLIST='$(NETLIST)' is missing"; exit 1; }
	@test -r "$(ODB)" || { echo "check-power: database ODB='$(ODB)' is missing"; exit 1; }
	@if [ -n "$(SPEF)" ]; then \
	  test -r "$(SPEF)" || { echo "check-power: SPEF='$(SPEF)' is missing"; exit 1; }; \
	elif [ "$(POWER_ESTIMATE)" != 1 ]; then \
	  echo "check-power: no SPEF given (POWER_ESTIMATE=1 allows placement estimates for development)"; exit 1; \
	fi

# A step reruns when the hash of its inputs changes, as the flow's stages do.
define power_record
	@mkdir -p $(POWER_DIR)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Netlist, cell models and the simulator
$(POWER_DIR)/netlist.inputs: FORCE | power-inputs
	$(call power_record,$(NETLIST) scripts/power/power_netlist.py scripts/power/liberty_cells.py \
	  $(POWER_CELL_LIBS) $(POWER_MACRO_MODELS))

$(POWER_DIR)/netlist.v: $(POWER_DIR)/netlist.inputs
	$(PYTHON) scripts/power/power_netlist.py --netlist $(NETLIST) --renamed $@ \
	  --stand-in $(POWER_DIR)/stand_in.sv --pins $(POWER_DIR)/pins.json
	$(PYTHON) scripts/power/liberty_cells.py --netlist $(NETLIST) --liberty $(POWER_CELL_LIBS) \
	  --macro $(POWER_MACRO_MODELS) --output $(POWER_DIR)/cells.v

$(POWER_DIR)/sim.inputs: $(POWER_DIR)/netlist.v FORCE
	$(call power_record,$(POWER_DIR)/netlist.v $(POWER_DIR)/stand_in.sv $(POWER_DIR)/cells.v \
	  $(POWER_MACRO_MODELS) $(POWER_BENCH) scripts/power/trace.vlt scripts/power/fce_power_top.sv,$(VERILATOR))

# The generated C++ is large and the runs are short, so it is built at -O0.
$(POWER_DIR)/obj/power_sim: $(POWER_DIR)/sim.inputs
	@echo "== power: Verilator build"
	@rm -rf $(POWER_DIR)/obj
	@start=$$(date +%s); \
	$(VERILATOR) --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module fce_power_top -Mdir $(POWER_DIR)/obj -o power_sim \
	  --build-jobs $(POWER_JOBS) --output-split 5000 --output-split-cfuncs 500 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  scripts/power/trace.vlt $(POWER_DIR)/cells.v $(POWER_MACRO_MODELS) $(POWER_DIR)/netlist.v \
	  $(POWER_DIR)/stand_in.sv $(POWER_BENCH) scripts/power/fce_power_top.sv > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/build.log; exit 1; }; \
	echo "power build $$(( $$(date +%s) - start )) s" | tee $(POWER_DIR)/build.runtime

# Bench runs and windows
# Each scenario runs once to the bench's verdict, and once more for each of
# its windows, which dumps that window alone. At most POWER_JOBS run at once.
power-activity: $(POWER_DIR)/obj/power_sim
	@echo "== power: bench runs"
	@rm -rf $(POWER_DIR)/runs $(POWER_DIR)/activity
	@mkdir -p $(POWER_DIR)/runs $(POWER_DIR)/activity
	@start=$$(date +%s); \
	printf '%s\n' $(POWER_SCENARIOS) $(POWER_WINDOWS) | xargs -P $(POWER_JOBS) -I{} sh -c '\
	  run={}; scenario=$${run%%:*}; window=$${run#*:}; \
	  if [ "$$window" = "$$run" ]; then \
	    $(POWER_DIR)/obj/power_sim +test=$$scenario > $(POWER_DIR)/runs/$$scenario.log 2>&1; \
	  else \
	    $(POWER_DIR)/obj/power_sim +test=$$scenario +power_window=$$window \
	      +power_vcd=$(POWER_DIR)/runs/$${scenario}_$$window.vcd > $(POWER_DIR)/runs/$${scenario}_$$window.log 2>&1; \
	  fi || { echo "check-power: bench run $$run failed"; exit 1; }' \
	  || { echo "check-power: a bench run failed"; exit 1; }; \
	printf '%s\n' $(POWER_WINDOWS) | xargs -P $(POWER_JOBS) -I{} sh -c '\
	  run={}; scenario=$${run%%:*}; window=$${run#*:}; \
	  $(PYTHON) scripts/power/power_check.py window $$scenario $$window --verdict $(POWER_DIR)/runs/$$scenario.log \
	    --dump-log $(POWER_DIR)/runs/$${scenario}_$$window.log --dump $(POWER_DIR)/runs/$${scenario}_$$window.vcd \
	    --pins $(POWER_DIR)/pins.json --output $(POWER_DIR)/activity' \
	  || { echo "check-power: a window could not be taken"; exit 1; }; \
	echo "power activity $$(( $$(date +%s) - start )) s" | tee $(POWER_DIR)/activity.runtime

# OpenROAD sessions, one for each scenario
define power_session
	POWER_ACTIVITY=$(1) POWER_SCENARIO=$(2) POWER_OUT=$(3) \
	POWER_LIBS="$(POWER_CELL_LIBS) $(POWER_MACRO_LIBS)" POWER_ODB=$(ODB) POWER_SPEF=$(SPEF) \
	POWER_ESTIMATE=$(POWER_ESTIMATE) POWER_SDC=constraints/func.sdc POWER_SCOPE=$(POWER_SCOPE) \
	$(OPENROAD) -no_splash -no_init -exit -threads 1 scripts/power/power.tcl > $(3)/$(2).log 2>&1
endef

power-reports: power-activity
	@echo "== power: OpenROAD"
	@rm -rf $(POWER_DIR)/reports
	@mkdir -p $(POWER_DIR)/reports
	@cp $(POWER_DIR)/activity/*.span $(POWER_DIR)/reports/
	@start=$$(date +%s); \
	printf '%s\n' $(POWER_SCENARIOS) | xargs -P $(POWER_JOBS) -I{} sh -c '\
	  $(call power_session,$(POWER_DIR)/activity,{},$(POWER_DIR)/reports) \
	    || { tail -n 20 $(POWER_DIR)/reports/{}.log; exit 1; }' \
	  || { echo "check-power: an OpenROAD session failed"; exit 1; }; \
	echo "power reports $$(( $$(date +%s) - start )) s" | tee $(POWER_DIR)/reports.runtime

check-power: power-reports
	@$(PYTHON) scripts/power/power_check.py report $(POWER_DIR)/reports

# Bad activity must fail the check: an idle dump cut short, and an idle window
# that carries full-load toggling. Both start from the runs of check-power, and
# each must fail for its own reason, whatever else the check finds.
check-power-fault: power-inputs
	@test -r $(POWER_DIR)/reports/workload.session || { echo "check-power-fault: run make check-power first"; exit 1; }
	@rm -rf $(POWER_DIR)/fault
	@mkdir -p $(POWER_DIR)/fault/truncated $(POWER_DIR)/fault/loaded_idle $(POWER_DIR)/fault/reports
	$(PYTHON) tests/faults/power_bad_activity.py truncate $(POWER_DIR) $(POWER_DIR)/fault/truncated
	@if $(PYTHON) scripts/power/power_check.py window idle quiet --verdict $(POWER_DIR)/runs/idle.log \
	    --dump-log $(POWER_DIR)/runs/idle_quiet.log --dump $(POWER_DIR)/fault/truncated/idle_quiet.vcd \
	    --pins $(POWER_DIR)/pins.json --output $(POWER_DIR)/fault/truncated; then \
	  echo "check-power-fault: the check took an idle dump that was cut short"; exit 1; fi
	$(PYTHON) tests/faults/power_bad_activity.py loaded-idle $(POWER_DIR) $(POWER_DIR)/fault/loaded_idle
	@cp $(POWER_DIR)/reports/* $(POWER_DIR)/fault/reports/
	@$(call power_session,$(POWER_DIR)/fault/loaded_idle,idle,$(POWER_DIR)/fault/reports) \
	  || { tail -n 20 $(POWER_DIR)/fault/reports/idle.log; exit 1; }
	@if $(PYTHON) scripts/power/power_check.py report $(POWER_DIR)/fault/reports > $(POWER_DIR)/fault/report.txt; then \
	  cat $(POWER_DIR)/fault/report.txt; echo "check-power-fault: the check took an idle window with full-load toggling"; exit 1; fi
	@cat $(POWER_DIR)/fault/report.txt
	@grep -q '^FAIL: idle power' $(POWER_DIR)/fault/report.txt \
	  || { echo "check-power-fault: the check failed, but not on the idle ratio"; exit 1; }
	@echo "check-power-fault: both broken inputs failed the check, as they must"

# Power table: scenarios split by part and unit, the SRAMs as the
# requirements count them, and standard-cell leakage at every corner. It reads
# the windows that check-power took, so that runs first.
POWER_ACTIVITY ?= $(POWER_DIR)/activity
POWER_TABLE_DIR := $(POWER_DIR)/table
POWER_CORNERS := SS TT FF
power_corner_libs = $(foreach vt,LVT RVT SLVT, \
  $(POWER_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(POWER_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(POWER_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(POWER_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(POWER_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# $(call power_table_session,SCENARIO,CORNER,INSTANCES,ACTIVITY,OUT)
define power_table_session
	POWER_ACTIVITY=$(4) POWER_SCENARIO=$(1) POWER_CORNER=$(2) POWER_INSTANCES=$(3) POWER_OUT=$(5) \
	POWER_LIBS="$(call power_corner_libs,$(2)) $(POWER_MACRO_LIBS)" POWER_ODB=$(ODB) POWER_SPEF=$(SPEF) \
	POWER_SDC=constraints/func.sdc POWER_SCOPE=$(POWER_SCOPE) \
	$(OPENROAD) -no_splash -no_init -exit -threads 1 scripts/power/power_table.tcl > $(5)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(5)/$(1)_$(2).log; echo "power-table: the $(1) session at $(2) failed"; exit 1; }
endef

# $(call power_table_report,REPORTS,ACTIVITY,OUTPUT)
power_table_report = $(PYTHON) scripts/power/power_table.py --reports $(1) --activity $(2) --netlist $(NETLIST) \
  --liberty $(call power_corner_libs,TT) \
  --corner-liberty $(foreach corner,$(POWER_CORNERS),$(corner)=$(POWER_NLDM)/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib) \
  --output $(3)

.PHONY: power-table power-table-fault

# One OpenROAD session at a time, since each holds the whole database
power-table: power-inputs
	@test -n "$(SPEF)" || { echo "power-table: the table needs the SPEF"; exit 1; }
	@for window in $(subst :,_,$(POWER_WINDOWS)); do \
	  test -r $(POWER_ACTIVITY)/$$window.vcd -a -r $(POWER_ACTIVITY)/$$window.span \
	    || { echo "power-table: no window $$window in $(POWER_ACTIVITY) (run make check-power first)"; exit 1; }; \
	done
	@rm -rf $(POWER_TABLE_DIR)
	@mkdir -p $(POWER_TABLE_DIR)
	@echo "== power table: OpenROAD"
	@start=$$(date +%s); \
	$(foreach scenario,$(POWER_SCENARIOS),$(call power_table_session,$(scenario),TT,1,$(POWER_ACTIVITY),$(POWER_TABLE_DIR));) \
	$(foreach corner,$(filter-out TT,$(POWER_CORNERS)),$(call power_table_session,workload,$(corner),0,$(POWER_ACTIVITY),$(POWER_TABLE_DIR));) \
	echo "power table sessions $$(( $$(date +%s) - start )) s" | tee $(POWER_TABLE_DIR)/sessions.runtime
	@$(call power_table_report,$(POWER_TABLE_DIR),$(POWER_ACTIVITY),$(POWER_TABLE_DIR)/power_table.txt)

# Broken session outputs that the table must reject, each for its own reason
POWER_TABLE_FAULTS := cut-instances no-corner

power-table-fault:
	@test -r $(POWER_TABLE_DIR)/power_table.txt || { echo "power-table-fault: run make power-table first"; exit 1; }
	@rm -rf $(POWER_DIR)/table_fault
	@mkdir -p $(POWER_DIR)/table_fault
	@for fault in $(POWER_TABLE_FAULTS); do \
	  $(PYTHON) tests/faults/power_table_bad_input.py $$fault $(POWER_TABLE_DIR) $(POWER_DIR)/table_fault/$$fault \
	    --expected $(POWER_DIR)/table_fault/$$fault.expected || exit 1; \
	  if $(call power_table_report,$(POWER_DIR)/table_fault/$$fault,$(POWER_ACTIVITY),$(POWER_DIR)/table_fault/$$fault.txt) \
	      > $(POWER_DIR)/table_fault/$$fault.log; then \
	    cat $(POWER_DIR)/table_fault/$$fault.log; echo "power-table-fault: the table took $$fault"; exit 1; fi; \
	  cat $(POWER_DIR)/table_fault/$$fault.log; \
	  grep -qF -f $(POWER_DIR)/table_fault/$$fault.expected $(POWER_DIR)/table_fault/$$fault.log \
	    || { echo "power-table-fault: the table failed on $$fault, but not with '$$(cat $(POWER_DIR)/table_fault/$$fault.expected)'"; exit 1; }; \
	  rm -rf $(POWER_DIR)/table_fault/$$fault; \
	done
	@echo "power-table-fault: every broken input failed the table, as it must"
