# Idle and half-load power ratios at TT, from bench activity on the final netlist

NETLIST ?= $(BUILD_DIR)/final.v
ODB ?= $(BUILD_DIR)/final.odb
SPEF ?= $(BUILD_DIR)/final.spef
POWER_ESTIMATE ?= 0
POWER_JOBS ?= 8
VERILATOR ?= verilator
OPENROAD ?= openroad

POWER_DIR ?= $(BUILD_DIR)/power
POWER_CASES := tests/cases
# Half load runs at every case named half or half_XX with four active tokens.
# POWER_HALF_CASES restricts it to the cases named, for development, and the
# check then fails on the masks left out.
POWER_HALF_CASES ?=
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
POWER_SCOPE := fce_power_top/dut
POWER_HALF_LIST := $(POWER_DIR)/half_scenarios

# Scenarios and their windows, from the half-load list of check-power
power_scenarios = workload $$(cut -d' ' -f1 $(1)) idle
power_windows = $$(for scenario in $(call power_scenarios,$(1)); do \
  if [ $$scenario = idle ]; then echo idle:quiet; else echo $$scenario:pass1 $$scenario:pass2; fi; done)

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
# A window's raw dump is removed once its pin-level copy is written, except
# idle's, which check-power-fault cuts short.
power-activity: $(POWER_DIR)/obj/power_sim
	@echo "== power: bench runs"
	@rm -rf $(POWER_DIR)/runs $(POWER_DIR)/activity
	@mkdir -p $(POWER_DIR)/runs $(POWER_DIR)/activity
	@$(PYTHON) scripts/power/power_check.py scenarios --cases $(POWER_CASES) --only $(POWER_HALF_CASES) \
	  --output $(POWER_HALF_LIST)
	@start=$$(date +%s); \
	printf '%s\n' $(call power_scenarios,$(POWER_HALF_LIST)) $(call power_windows,$(POWER_HALF_LIST)) \
	| xargs -P $(POWER_JOBS) -I{} sh -c '\
	  run={}; scenario=$${run%%:*}; window=$${run#*:}; \
	  if [ "$$window" = "$$run" ]; then \
	    $(POWER_DIR)/obj/power_sim +test=$$scenario > $(POWER_DIR)/runs/$$scenario.log 2>&1; \
	  else \
	    $(POWER_DIR)/obj/power_sim +test=$$scenario +power_window=$$window \
	      +power_vcd=$(POWER_DIR)/runs/$${scenario}_$$window.vcd > $(POWER_DIR)/runs/$${scenario}_$$window.log 2>&1; \
	  fi || { echo "check-power: bench run $$run failed"; exit 1; }' \
	  || { echo "check-power: a bench run failed"; exit 1; }; \
	echo "power bench runs $$(( $$(date +%s) - start )) s" | tee $(POWER_DIR)/runs.runtime; \
	start=$$(date +%s); \
	printf '%s\n' $(call power_windows,$(POWER_HALF_LIST)) | xargs -P $(POWER_JOBS) -I{} sh -c '\
	  run={}; scenario=$${run%%:*}; window=$${run#*:}; \
	  $(PYTHON) scripts/power/power_check.py window $$scenario $$window --scenarios $(POWER_HALF_LIST) \
	    --verdict $(POWER_DIR)/runs/$$scenario.log --dump-log $(POWER_DIR)/runs/$${scenario}_$$window.log \
	    --dump $(POWER_DIR)/runs/$${scenario}_$$window.vcd --pins $(POWER_DIR)/pins.json \
	    --output $(POWER_DIR)/activity || exit 1; \
	  [ $$scenario = idle ] || rm $(POWER_DIR)/runs/$${scenario}_$$window.vcd' \
	  || { echo "check-power: a window could not be taken"; exit 1; }; \
	echo "power windows $$(( $$(date +%s) - start )) s" | tee $(POWER_DIR)/activity.runtime

# OpenROAD sessions
# Loading the database and SPEF takes about as long as a window's power, so
# the scenarios are dealt out to POWER_JOBS sessions, which each load them
# once. A session writes a session file for each of its scenarios.
# $(call power_session,ACTIVITY,BATCH,SCENARIOS,OUT)
define power_session
	POWER_ACTIVITY=$(1) POWER_BATCH=$(2) POWER_SCENARIOS="$(3)" POWER_OUT=$(4) \
	POWER_LIBS="$(POWER_CELL_LIBS) $(POWER_MACRO_LIBS)" POWER_ODB=$(ODB) POWER_SPEF=$(SPEF) \
	POWER_ESTIMATE=$(POWER_ESTIMATE) POWER_SDC=constraints/func.sdc POWER_SCOPE=$(POWER_SCOPE) \
	$(OPENROAD) -no_splash -no_init -exit -threads 1 scripts/power/power.tcl > $(4)/$(2).log 2>&1
endef

power-reports: power-activity
	@echo "== power: OpenROAD"
	@rm -rf $(POWER_DIR)/reports
	@mkdir -p $(POWER_DIR)/reports
	@cp $(POWER_DIR)/activity/*.span $(POWER_HALF_LIST) $(POWER_DIR)/reports/
	@start=$$(date +%s); \
	printf '%s\n' $(call power_scenarios,$(POWER_HALF_LIST)) \
	| awk -v jobs=$(POWER_JOBS) '{ batch[(NR - 1) % jobs] = batch[(NR - 1) % jobs] " " $$0 } \
	    END { for (number in batch) print "batch_" number batch[number] }' \
	| xargs -P $(POWER_JOBS) -I{} sh -c 'set -- {}; batch=$$1; shift; \
	  $(call power_session,$(POWER_DIR)/activity,$$batch,$$*,$(POWER_DIR)/reports) \
	    || { tail -n 20 $(POWER_DIR)/reports/$$batch.log; exit 1; }' \
	  || { echo "check-power: an OpenROAD session failed"; exit 1; }; \
	echo "power reports $$(( $$(date +%s) - start )) s" | tee $(POWER_DIR)/reports.runtime

check-power: power-reports
	@$(PYTHON) scripts/power/power_check.py report $(POWER_DIR)/reports --cases $(POWER_CASES)

# Bad activity must fail the check: an idle dump cut short, and an idle window
# that carries full-load toggling. Both start from the runs of check-power, and
# each must fail for its own reason, whatever else the check finds.
check-power-fault: power-inputs
	@test -r $(POWER_DIR)/reports/workload.session || { echo "check-power-fault: run make check-power first"; exit 1; }
	@rm -rf $(POWER_DIR)/fault
	@mkdir -p $(POWER_DIR)/fault/truncated $(POWER_DIR)/fault/loaded_idle $(POWER_DIR)/fault/reports
	$(PYTHON) tests/faults/power_bad_activity.py truncate $(POWER_DIR) $(POWER_DIR)/fault/truncated
	@if $(PYTHON) scripts/power/power_check.py window idle quiet --scenarios $(POWER_HALF_LIST) \
	    --verdict $(POWER_DIR)/runs/idle.log \
	    --dump-log $(POWER_DIR)/runs/idle_quiet.log --dump $(POWER_DIR)/fault/truncated/idle_quiet.vcd \
	    --pins $(POWER_DIR)/pins.json --output $(POWER_DIR)/fault/truncated; then \
	  echo "check-power-fault: the check took an idle dump that was cut short"; exit 1; fi
	$(PYTHON) tests/faults/power_bad_activity.py loaded-idle $(POWER_DIR) $(POWER_DIR)/fault/loaded_idle
	@cp $(POWER_DIR)/reports/* $(POWER_DIR)/fault/reports/
	@$(call power_session,$(POWER_DIR)/fault/loaded_idle,loaded_idle,idle,$(POWER_DIR)/fault/reports) \
	  || { tail -n 20 $(POWER_DIR)/fault/reports/loaded_idle.log; exit 1; }
	@if $(PYTHON) scripts/power/power_check.py report $(POWER_DIR)/fault/reports --cases $(POWER_CASES) \
	    > $(POWER_DIR)/fault/report.txt; then \
	  cat $(POWER_DIR)/fault/report.txt; echo "check-power-fault: the check took an idle window with full-load toggling"; exit 1; fi
	@cat $(POWER_DIR)/fault/report.txt
	@grep -q '^FAIL: idle power' $(POWER_DIR)/fault/report.txt \
	  || { echo "check-power-fault: the check failed, but not on the idle ratio"; exit 1; }
	@echo "check-power-fault: both broken inputs failed the check, as they must"

# Power table: half load by token mask class, full load and the best and
# worst masks of check-power split by unit and by clock gate, the SRAMs as the
# requirements count them, and standard-cell leakage at every corner. It reads
# the reports and windows of check-power, so that runs first.
POWER_ACTIVITY ?= $(POWER_DIR)/activity
POWER_CHECK_DIR := $(POWER_DIR)/reports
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
	POWER_ESTIMATE=$(POWER_ESTIMATE) POWER_SDC=constraints/func.sdc POWER_SCOPE=$(POWER_SCOPE) \
	$(OPENROAD) -no_splash -no_init -exit -threads 1 scripts/power/power_table.tcl > $(5)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(5)/$(1)_$(2).log; echo "power-table: the $(1) session at $(2) failed"; exit 1; }
endef

# $(call power_table_report,REPORTS,CHECK,ACTIVITY,OUTPUT)
power_table_report = $(PYTHON) scripts/power/power_table.py table --reports $(1) --check $(2) --activity $(3) \
  --netlist $(NETLIST) --liberty $(call power_corner_libs,TT) \
  --corner-liberty $(foreach corner,$(POWER_CORNERS),$(corner)=$(POWER_NLDM)/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib) \
  --output $(4) $(if $(filter 1,$(POWER_ESTIMATE)),--estimate)

.PHONY: power-table power-table-fault

# Full load, idle and the best and worst masks run with instance power at TT,
# and full load alone at the other corners. Every other mask's figures come
# from check-power.
power-table: power-inputs
	@test -n "$(SPEF)" -o "$(POWER_ESTIMATE)" = 1 || { echo "power-table: the table needs the SPEF"; exit 1; }
	@rm -rf $(POWER_TABLE_DIR)
	@mkdir -p $(POWER_TABLE_DIR)
	@extremes=$$($(PYTHON) scripts/power/power_table.py extremes --check $(POWER_CHECK_DIR)) \
	  || { echo "$$extremes"; echo "power-table: no best and worst half load from check-power (run make check-power first)"; \
	       exit 1; }; \
	scenarios=$$(printf '%s\n' workload $$extremes idle | awk '!seen[$$0]++'); \
	for scenario in $$scenarios; do \
	  for window in $$(if [ $$scenario = idle ]; then echo quiet; else echo pass1 pass2; fi); do \
	    test -r $(POWER_ACTIVITY)/$${scenario}_$$window.vcd -a -r $(POWER_ACTIVITY)/$${scenario}_$$window.span \
	      || { echo "power-table: no window $${scenario}_$$window in $(POWER_ACTIVITY) (run make check-power first)"; \
	           exit 1; }; \
	  done; \
	done; \
	echo "== power table: OpenROAD for $$(echo $$scenarios) at TT, workload at $(filter-out TT,$(POWER_CORNERS))"; \
	start=$$(date +%s); \
	{ for scenario in $$scenarios; do echo "$$scenario TT 1"; done; \
	  for corner in $(filter-out TT,$(POWER_CORNERS)); do echo "workload $$corner 0"; done; } \
	| xargs -P $(POWER_JOBS) -I{} sh -c 'set -- {}; \
	  $(call power_table_session,$$1,$${2},$$3,$(POWER_ACTIVITY),$(POWER_TABLE_DIR))' \
	  || { echo "power-table: an OpenROAD session failed"; exit 1; }; \
	echo "power table sessions $$(( $$(date +%s) - start )) s" | tee $(POWER_TABLE_DIR)/sessions.runtime
	@start=$$(date +%s); \
	$(call power_table_report,$(POWER_TABLE_DIR),$(POWER_CHECK_DIR),$(POWER_ACTIVITY),$(POWER_TABLE_DIR)/power_table.txt) \
	  || exit 1; \
	echo "power table report $$(( $$(date +%s) - start )) s" | tee $(POWER_TABLE_DIR)/report.runtime

# Broken inputs that the table must reject, each for its own reason. Each
# fault works on copies of the table's sessions and of the check-power reports.
POWER_TABLE_FAULTS := cut-instances no-corner no-check-report

power-table-fault:
	@test -r $(POWER_TABLE_DIR)/power_table.txt || { echo "power-table-fault: run make power-table first"; exit 1; }
	@rm -rf $(POWER_DIR)/table_fault
	@mkdir -p $(POWER_DIR)/table_fault
	@for fault in $(POWER_TABLE_FAULTS); do \
	  $(PYTHON) tests/faults/power_table_bad_input.py $$fault $(POWER_TABLE_DIR) $(POWER_CHECK_DIR) \
	    $(POWER_DIR)/table_fault/$$fault --expected $(POWER_DIR)/table_fault/$$fault.expected || exit 1; \
	  if $(call power_table_report,$(POWER_DIR)/table_fault/$$fault/table,$(POWER_DIR)/table_fault/$$fault/check,$(POWER_ACTIVITY),$(POWER_DIR)/table_fault/$$fault.txt) \
	      > $(POWER_DIR)/table_fault/$$fault.log; then \
	    cat $(POWER_DIR)/table_fault/$$fault.log; echo "power-table-fault: the table took $$fault"; exit 1; fi; \
	  cat $(POWER_DIR)/table_fault/$$fault.log; \
	  grep -qF -f $(POWER_DIR)/table_fault/$$fault.expected $(POWER_DIR)/table_fault/$$fault.log \
	    || { echo "power-table-fault: the table failed on $$fault, but not with '$$(cat $(POWER_DIR)/table_fault/$$fault.expected)'"; exit 1; }; \
	  rm -rf $(POWER_DIR)/table_fault/$$fault; \
	done
	@echo "power-table-fault: every broken input failed the table, as it must"

# Pre-route estimate: check-power on the database of a stage after clock-tree
# synthesis, with parasitics estimated from placement. The release plan judges
# an RTL change by it, beside the released RTL taken to the same stage by the
# same scripts, before routing. The figures are estimates, never sign-off
# figures, and the check's verdict on them is kept in the report as printed.
# The stage is not built here: make it first in the same BUILD_DIR.
ESTIMATE_STAGE ?= cts_repair
ESTIMATE_DIR ?= $(BUILD_DIR)/power_$(ESTIMATE_STAGE)

.PHONY: power-estimate
power-estimate:
	@test -r $(BUILD_DIR)/$(ESTIMATE_STAGE).odb \
	  || { echo "power-estimate: $(BUILD_DIR)/$(ESTIMATE_STAGE).odb is missing (make $(ESTIMATE_STAGE) first)"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)
	@ESTIMATE_ODB=$(BUILD_DIR)/$(ESTIMATE_STAGE).odb ESTIMATE_NETLIST=$(ESTIMATE_DIR)/$(ESTIMATE_STAGE).v.tmp \
	  $(OPENROAD) -no_splash -no_init -exit scripts/power/stage_netlist.tcl > $(ESTIMATE_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(ESTIMATE_DIR)/netlist.log; exit 1; }
	@if cmp -s $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).v.tmp $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).v; then \
	  rm $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).v.tmp; \
	else mv $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).v.tmp $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).v; fi
	@status=0; $(MAKE) --no-print-directory check-power NETLIST=$(ESTIMATE_DIR)/$(ESTIMATE_STAGE).v \
	  ODB=$(BUILD_DIR)/$(ESTIMATE_STAGE).odb SPEF= POWER_ESTIMATE=1 POWER_DIR=$(ESTIMATE_DIR) \
	  > $(ESTIMATE_DIR)/check.txt 2>&1 || status=$$?; \
	grep -q '^Parasitics: ESTIMATES' $(ESTIMATE_DIR)/check.txt \
	  || { tail -n 30 $(ESTIMATE_DIR)/check.txt; echo "power-estimate: check-power gave no report (exit $$status)"; exit 1; }; \
	echo "power-estimate: check-power on $(ESTIMATE_STAGE) exited $$status; report in $(ESTIMATE_DIR)/check.txt"

# The pre-route gate: the candidate's estimate plus the released layout's
# offset from its estimate at the same stage to its final figure, mask by
# mask. The released figures are read from the committed gate record of r11,
# whose released and estimate columns are r10's final check-power report and
# r10's estimate at cts_repair (printed to 0.01 points). The reports themselves
# stood in a build folder that is gone.
ESTIMATE_RECORD ?= runs/r11_grt/estimate_gate.txt
ESTIMATE_GATE ?= 59.5

.PHONY: power-estimate-gate power-estimate-gate-fault
power-estimate-gate:
	@$(PYTHON) scripts/power/estimate_gate.py --released-record $(ESTIMATE_RECORD) \
	  --candidate-estimate $(ESTIMATE_DIR)/check.txt --gate $(ESTIMATE_GATE) | tee $(ESTIMATE_DIR)/gate.txt

# Seen failing: a record with one mask row dropped, and one with a row mangled.
power-estimate-gate-fault:
	@mkdir -p $(ESTIMATE_DIR)/gate_fault
	@grep -v '^0x1E ' $(ESTIMATE_RECORD) > $(ESTIMATE_DIR)/gate_fault/dropped.txt
	@sed 's/^0x2E   3-1 /0x2E   3-1 x/' $(ESTIMATE_RECORD) > $(ESTIMATE_DIR)/gate_fault/mangled.txt
	@for fault in dropped:'69 of 70 masks, missing 0x1E' mangled:'mask row not parsed: 0x2E'; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; status=0; \
	  $(PYTHON) scripts/power/estimate_gate.py --released-record $(ESTIMATE_DIR)/gate_fault/$$name.txt \
	    --candidate-estimate $(ESTIMATE_DIR)/check.txt > $(ESTIMATE_DIR)/gate_fault/$$name.log 2>&1 || status=$$?; \
	  test $$status -ne 0 || { echo "power-estimate-gate-fault: $$name passed"; exit 1; }; \
	  grep -qF "$$expected" $(ESTIMATE_DIR)/gate_fault/$$name.log \
	    || { echo "power-estimate-gate-fault: $$name failed without '$$expected'"; cat $(ESTIMATE_DIR)/gate_fault/$$name.log; exit 1; }; \
	done
	@echo "power-estimate-gate-fault: both broken records failed the gate, as they must"
