# Stand-alone SDC views of the routed block, their timing against the
# project's constraints, and the check of every view's pins and port timing

ODB ?= $(BUILD_DIR)/final.odb
SPEF ?= $(BUILD_DIR)/final.spef
NETLIST ?= $(BUILD_DIR)/final.v
SDC_CHECK_DIR := $(BUILD_DIR)/sdc_check
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
PROJECT_SDC := $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)

views_openroad = $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS)
case_mode = $(firstword $(subst _, ,$(1)))
case_corner = $(lastword $(subst _, ,$(1)))

# $(call views_session,SCRIPT,LOG,SETTINGS): one OpenROAD session, with the
# tail of its log on failure
define views_session
	@mkdir -p $(BUILD_DIR)/logs
	@echo "== $(notdir $(basename $(1))) $*"
	$(3) $(views_openroad) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
endef

# flow/timing_model.tcl sources the derating of the models.
$(VIEW_LIBERTY) $(VIEW_MIN_LIBERTY): scripts/derate_timing_model.tcl

# One session per mode and corner: the project's SDC measures the clock
# arrival as it is read, and OpenSTA cannot take back a reference pin.
$(VIEW_SDC): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(ODB) $(SPEF) $(PROJECT_SDC) scripts/write_sdc_views.tcl $(COMMON) \
    | $(CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(@D)
	$(call views_session,scripts/write_sdc_views.tcl,$(BUILD_DIR)/logs/sdc_view_$*.log,\
	  VIEW_MODE=$(call case_mode,$*) VIEW_CORNER=$(call case_corner,$*) ODB=$(ODB) SPEF=$(SPEF) VIEW_SDC=$@)

# Timing under the project's SDC and under each view
SDC_REPORTS := $(foreach case,$(VIEW_CASES),$(SDC_CHECK_DIR)/$(case)_project.txt $(SDC_CHECK_DIR)/$(case)_view.txt)

$(SDC_CHECK_DIR)/%_project.txt: $(ODB) $(SPEF) $(PROJECT_SDC) scripts/sdc_view_timing.tcl $(COMMON) \
    | $(CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(@D)
	$(call views_session,scripts/sdc_view_timing.tcl,$(BUILD_DIR)/logs/sdc_timing_$*_project.log,\
	  VIEW_CORNER=$(call case_corner,$*) ODB=$(ODB) SPEF=$(SPEF) TIMING_SDC=constraints/$(call case_mode,$*).sdc TIMING_REPORT=$@)

$(SDC_CHECK_DIR)/%_view.txt: $(VIEWS_DIR)/$(DESIGN)_%.sdc $(ODB) $(SPEF) scripts/sdc_view_timing.tcl $(COMMON) \
    | $(CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(@D)
	$(call views_session,scripts/sdc_view_timing.tcl,$(BUILD_DIR)/logs/sdc_timing_$*_view.log,\
	  VIEW_CORNER=$(call case_corner,$*) ODB=$(ODB) SPEF=$(SPEF) TIMING_SDC=$< TIMING_REPORT=$@)

.PHONY: check-sdc-views check-sdc-views-fault check-views check-views-fault
check-sdc-views: $(SDC_REPORTS)
	$(PYTHON) scripts/compare_sdc_views.py \
	  $(foreach case,$(VIEW_CASES),--pair $(case) $(SDC_CHECK_DIR)/$(case)_project.txt $(SDC_CHECK_DIR)/$(case)_view.txt)

# A view with one input budget 5 ps longer must fail the comparison.
SDC_FAULT_DIR := $(SDC_CHECK_DIR)/faults

check-sdc-views-fault: $(SDC_CHECK_DIR)/func_ss_project.txt $(VIEWS_DIR)/$(DESIGN)_func_ss.sdc | $(CELL_LIBS)
	@mkdir -p $(SDC_FAULT_DIR)
	$(PYTHON) tests/faults/break_sdc_view.py --view $(VIEWS_DIR)/$(DESIGN)_func_ss.sdc \
	  --output $(SDC_FAULT_DIR)/func_ss_late_hidden.sdc --ports '$$hidden_in' --side max --add 5
	VIEW_CORNER=ss ODB=$(ODB) SPEF=$(SPEF) TIMING_SDC=$(SDC_FAULT_DIR)/func_ss_late_hidden.sdc \
	  TIMING_REPORT=$(SDC_FAULT_DIR)/func_ss_late_hidden.txt $(views_openroad) scripts/sdc_view_timing.tcl \
	  > $(SDC_FAULT_DIR)/func_ss_late_hidden.log 2>&1 || { tail -n 20 $(SDC_FAULT_DIR)/func_ss_late_hidden.log; exit 1; }
	@if $(PYTHON) scripts/compare_sdc_views.py --pair func_ss_late_hidden $(SDC_CHECK_DIR)/func_ss_project.txt \
	    $(SDC_FAULT_DIR)/func_ss_late_hidden.txt > $(SDC_FAULT_DIR)/compare.txt; then \
	  cat $(SDC_FAULT_DIR)/compare.txt; echo "check-sdc-views-fault: the comparison passed a broken view"; exit 1; fi
	@cat $(SDC_FAULT_DIR)/compare.txt
	@grep -q '^FAIL func_ss_late_hidden: port hidden_tdata\[[0-9]*\] setup slack' $(SDC_FAULT_DIR)/compare.txt \
	  || { echo "check-sdc-views-fault: the comparison failed, but not on a hidden_tdata setup slack"; exit 1; }
	@echo "check-sdc-views-fault: rejected as expected"

# Port timing of the block at every corner, in the terms of its Liberty models
PORT_TIMING_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(SDC_CHECK_DIR)/port_timing_$(corner).txt)
PORT_TIMING_INPUTS := weight_tdata[0] weight_tdata[127] weight_tvalid weight_tlast \
  hidden_tdata[0] hidden_tdata[127] hidden_tvalid hidden_tlast grad_tready loss_ready \
  ahb_hsel ahb_haddr[2] ahb_hwrite ahb_hwdata[0] ahb_hwdata[31] ahb_hready
PORT_TIMING_OUTPUTS := weight_tready hidden_tready grad_tdata[0] grad_tdata[255] grad_tvalid grad_tlast grad_tuser \
  loss_data[0] loss_data[63] loss_valid ahb_hreadyout ahb_hresp ahb_hrdata[0] ahb_hrdata[31]

$(PORT_TIMING_REPORTS): $(SDC_CHECK_DIR)/port_timing_%.txt: $(VIEWS_DIR)/$(DESIGN)_func_%.sdc $(ODB) $(SPEF) \
    scripts/port_timing.tcl $(COMMON) | $(CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(@D)
	$(call views_session,scripts/port_timing.tcl,$(BUILD_DIR)/logs/port_timing_$*.log,\
	  VIEW_CORNER=$* ODB=$(ODB) SPEF=$(SPEF) VIEW_SDC=$< PORT_TIMING_REPORT=$@ \
	  PORT_TIMING_INPUTS='$(PORT_TIMING_INPUTS)' PORT_TIMING_OUTPUTS='$(PORT_TIMING_OUTPUTS)')

# Clock-to-output as a chip reads each corner's pair of models
STA ?= sta
PAIR_TIMING_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(SDC_CHECK_DIR)/pair_timing_$(corner).txt)

$(PAIR_TIMING_REPORTS): $(SDC_CHECK_DIR)/pair_timing_%.txt: $(VIEWS_DIR)/$(DESIGN)_%_max.lib $(VIEWS_DIR)/$(DESIGN)_%_min.lib \
    $(VIEWS_DIR)/$(DESIGN)_func_%.sdc scripts/model_pair_timing.tcl
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	@echo "== model_pair_timing $*"
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) PAIR_TIMING_REPORT=$@ PAIR_TIMING_SDC=$(VIEWS_DIR)/$(DESIGN)_func_$*.sdc \
	  PAIR_TIMING_OUTPUTS='$(PORT_TIMING_OUTPUTS)' $(STA) -no_splash -exit scripts/model_pair_timing.tcl \
	  > $(BUILD_DIR)/logs/pair_timing_$*.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/pair_timing_$*.log; exit 1; }
	@test -s $@ || { tail -n 20 $(BUILD_DIR)/logs/pair_timing_$*.log; exit 1; }

# $(call check_views,LEF,SS LATE MODEL,SS EARLY MODEL): every view's pins, and the models' port
# timing at every corner
check_views = $(PYTHON) scripts/check_views.py --cell $(DESIGN) --lef $(1) --corners $(VIEW_CORNERS) \
  --liberty $(2) $(wordlist 2,3,$(VIEW_LIBERTY)) --min-liberty $(3) $(wordlist 2,3,$(VIEW_MIN_LIBERTY)) \
  --netlist $(NETLIST) --sdc $(VIEW_SDC) --spec doc/interface.rst --port-timing $(PORT_TIMING_REPORTS) \
  --pair-timing $(PAIR_TIMING_REPORTS)

check-views: $(VIEWS) $(PORT_TIMING_REPORTS) $(PAIR_TIMING_REPORTS)
	$(call check_views,$(VIEWS_DIR)/$(DESIGN).lef,$(SS_LIBERTY),$(SS_MIN_LIBERTY))

# Broken views must fail the check: a LEF in which two pins on opposite
# edges trade their shapes, a LEF without the L on OVERLAP, a late SS model
# with one setup 1 ps low and one clock-to-output without its 5% derate, and
# an early SS model with one output's late clock-to-output.
VIEWS_FAULT_DIR := $(SDC_CHECK_DIR)/faults
SS_LIBERTY := $(firstword $(VIEW_LIBERTY))
SS_MIN_LIBERTY := $(firstword $(VIEW_MIN_LIBERTY))

# $(call views_fault,NAME,LEF,SS LATE MODEL,SS EARLY MODEL): the check must
# fail; the report goes to NAME.txt for the expected lines.
define views_fault
	@if $(call check_views,$(2),$(3),$(4)) > $(VIEWS_FAULT_DIR)/$(1).txt; then \
	  cat $(VIEWS_FAULT_DIR)/$(1).txt; echo "check-views-fault: the check passed $(1)"; exit 1; fi
	@grep '^FAIL' $(VIEWS_FAULT_DIR)/$(1).txt | head -n 5
endef

check-views-fault: $(VIEWS) $(PORT_TIMING_REPORTS) $(PAIR_TIMING_REPORTS)
	@mkdir -p $(VIEWS_FAULT_DIR)
	$(PYTHON) tests/faults/break_views.py --input $(VIEWS_DIR)/$(DESIGN).lef --output $(VIEWS_FAULT_DIR)/swapped_pins.lef \
	  --pins 'weight_tdata[0]' 'grad_tdata[0]'
	$(call views_fault,swapped_pins,$(VIEWS_FAULT_DIR)/swapped_pins.lef,$(SS_LIBERTY),$(SS_MIN_LIBERTY))
	@grep -q '^FAIL .*swapped_pins.lef: weight_tdata\[0\] is on the east edge' $(VIEWS_FAULT_DIR)/swapped_pins.txt \
	  || { echo "check-views-fault: swapped_pins failed, but not on the pin edge"; exit 1; }
	$(PYTHON) tests/faults/break_views.py --input $(VIEWS_DIR)/$(DESIGN).lef --output $(VIEWS_FAULT_DIR)/no_overlap.lef \
	  --drop-obstruction OVERLAP
	$(call views_fault,no_overlap,$(VIEWS_FAULT_DIR)/no_overlap.lef,$(SS_LIBERTY),$(SS_MIN_LIBERTY))
	@grep -q '^FAIL .*no_overlap.lef: no OVERLAP obstruction' $(VIEWS_FAULT_DIR)/no_overlap.txt \
	  || { echo "check-views-fault: no_overlap failed, but not on OVERLAP"; exit 1; }
	$(PYTHON) tests/faults/break_views.py --input $(SS_LIBERTY) --output $(VIEWS_FAULT_DIR)/underated.lib \
	  --arc 'weight_tdata[0]' setup_rising 1 -1 --arc 'grad_tdata[0]' rising_edge 0.952381 0
	$(call views_fault,underated,$(VIEWS_DIR)/$(DESIGN).lef,$(VIEWS_FAULT_DIR)/underated.lib,$(SS_MIN_LIBERTY))
	@grep -q '^FAIL .*underated.lib: weight_tdata\[0\] setup_rising rise' $(VIEWS_FAULT_DIR)/underated.txt \
	  && grep -q '^FAIL .*underated.lib: grad_tdata\[0\] rising_edge rise' $(VIEWS_FAULT_DIR)/underated.txt \
	  || { echo "check-views-fault: underated failed, but not on both moved arcs"; exit 1; }
	$(PYTHON) tests/faults/break_views.py --input $(SS_MIN_LIBERTY) --output $(VIEWS_FAULT_DIR)/late_in_early.lib \
	  --take 'grad_tdata[0]' rising_edge $(SS_LIBERTY)
	$(call views_fault,late_in_early,$(VIEWS_DIR)/$(DESIGN).lef,$(SS_LIBERTY),$(VIEWS_FAULT_DIR)/late_in_early.lib)
	@grep -q '^FAIL .*late_in_early.lib: grad_tdata\[0\] rising_edge rise' $(VIEWS_FAULT_DIR)/late_in_early.txt \
	  || { echo "check-views-fault: late_in_early failed, but not on the early clock-to-output"; exit 1; }
	@echo "check-views-fault: rejected as expected"

views: check-sdc-views check-views
