# Gate-level simulations of the final netlist: scan shift and four-state reset

NETLIST ?= $(BUILD_DIR)/final.v
CHAIN_REPORT ?= $(BUILD_DIR)/reports/scan_chains.txt
SIMS_DIR = $(BUILD_DIR)/netlist_sims
FAULTS_DIR = $(SIMS_DIR)/faults
CELL_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_TEST_CELLS = DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_R BUFx2_ASAP7_75t_R ICGx1_ASAP7_75t_R

.PHONY: check-cell-models check-scan check-reset-x
.PHONY: check-cell-models-fault check-scan-fault check-reset-x-fault check-netlist-sims-faults

# Kit models, renamed per flavour
check-cell-models:
	@mkdir -p $(SIMS_DIR)/cell_models
	$(PYTHON) scripts/cell_models.py --kit $(CELL_KIT) $(addprefix --cell ,$(CELL_TEST_CELLS)) \
	  --output $(SIMS_DIR)/cell_models/cells.v
	iverilog -g2012 -o $(SIMS_DIR)/cell_models/test.vvp -s cell_models_tb \
	  $(SIMS_DIR)/cell_models/cells.v scripts/cell_models_tb.sv
	vvp -n $(SIMS_DIR)/cell_models/test.vvp > $(SIMS_DIR)/cell_models/test.log \
	  || { cat $(SIMS_DIR)/cell_models/test.log; exit 1; }
	@cat $(SIMS_DIR)/cell_models/test.log
	@grep -q '^PASS' $(SIMS_DIR)/cell_models/test.log

# Scan shift, both clocks running
check-scan: check-cell-models
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --kit $(CELL_KIT) --work $(SIMS_DIR)/scan \
	  --chain-report "$(CHAIN_REPORT)"

# Four-state reset, inputs idle
check-reset-x: check-cell-models
	$(PYTHON) scripts/reset_x.py --netlist $(NETLIST) --kit $(CELL_KIT) --work $(SIMS_DIR)/reset_x

# Each check on a broken copy, where it must fail with the line given
define expect_failure
	@if $(1) > $(2); then cat $(2); echo "FAIL: the check passed a broken input"; exit 1; fi
	@cat $(2)
	@grep -q -E '$(3)' $(2) || { echo "FAIL: the check failed without a line matching '$(3)'"; exit 1; }
	@echo "PASS: the check fails on the broken input"
endef

check-cell-models-fault: check-cell-models
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON) tests/faults/break_cell_models.py --models $(SIMS_DIR)/cell_models/cells.v \
	  --output $(FAULTS_DIR)/cells_without_delay.v
	iverilog -g2012 -o $(FAULTS_DIR)/cell_models.vvp -s cell_models_tb \
	  $(FAULTS_DIR)/cells_without_delay.v scripts/cell_models_tb.sv
	$(call expect_failure,vvp -n $(FAULTS_DIR)/cell_models.vvp,$(FAULTS_DIR)/cell_models.log,^fail late-clocked second stage)

check-scan-fault: check-cell-models
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON) tests/faults/break_scan_chain.py --netlist $(NETLIST) --kit $(CELL_KIT) --pin SI \
	  --output $(FAULTS_DIR)/scan_si.v
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py --netlist $(FAULTS_DIR)/scan_si.v \
	  --kit $(CELL_KIT) --work $(FAULTS_DIR)/scan_si,$(FAULTS_DIR)/scan_si.log,^chain 3: trace FAIL)
	$(PYTHON) tests/faults/break_scan_chain.py --netlist $(NETLIST) --kit $(CELL_KIT) --pin SE \
	  --output $(FAULTS_DIR)/scan_se.v
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py --netlist $(FAULTS_DIR)/scan_se.v \
	  --kit $(CELL_KIT) --work $(FAULTS_DIR)/scan_se,$(FAULTS_DIR)/scan_se.log,^chain 3 .* FAIL)

check-reset-x-fault: check-cell-models
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON) tests/faults/break_reset.py --netlist $(NETLIST) --kit $(CELL_KIT) --port loss_valid \
	  --output $(FAULTS_DIR)/reset_loss_valid.v
	$(call expect_failure,$(PYTHON) scripts/reset_x.py --netlist $(FAULTS_DIR)/reset_loss_valid.v \
	  --kit $(CELL_KIT) --work $(FAULTS_DIR)/reset_x,$(FAULTS_DIR)/reset_x.log,^control loss_valid .* FAIL)

check-netlist-sims-faults: check-cell-models-fault check-scan-fault check-reset-x-fault
