# Own sign-off figures of the finished layout: utilization of the L, SLVT
# share, and clock arrival at the port registers

METRICS_DIR := $(BUILD_DIR)/metrics
METRICS_FAULTS_DIR := $(METRICS_DIR)/faults
ODB ?= $(BUILD_DIR)/final.odb
SPEF ?= $(BUILD_DIR)/final.spef
# METRICS_PARASITICS=placement and METRICS_CLOCKS=ideal are for development
# databases only, and the port clock check says so in its result line.
METRICS_PARASITICS ?= spef
METRICS_CLOCKS ?= propagated
PORT_CLOCK_CORNERS ?= SS TT FF

metrics_openroad = $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS)
metrics_spef = $(if $(filter spef,$(METRICS_PARASITICS)),$(SPEF))

# Liberty of each corner, as the flow unzips it
metrics_libs_SS = $(CELL_LIBS)
metrics_libs_FF = $(FAST_CELL_LIBS)
metrics_libs_TT = $(TYPICAL_CELL_LIBS)

# $(call metrics_port_clocks,CORNER,ODB,SPEF,REPORT)
metrics_port_clocks = CORNER=$(1) ODB=$(2) SPEF=$(3) PARASITICS=$(METRICS_PARASITICS) CLOCKS=$(METRICS_CLOCKS) \
  $(metrics_openroad) scripts/check_port_clocks.tcl 2>&1 | tee $(4)

.PHONY: check-utilization check-vt check-port-clocks
.PHONY: check-utilization-fault check-vt-fault check-port-clocks-fault check-metrics-faults

check-utilization: $(ODB)
	@mkdir -p $(METRICS_DIR)
	ODB=$(ODB) $(metrics_openroad) scripts/check_utilization.tcl 2>&1 | tee $(METRICS_DIR)/utilization.txt

check-vt: $(ODB)
	@mkdir -p $(METRICS_DIR)
	ODB=$(ODB) $(metrics_openroad) scripts/check_vt.tcl 2>&1 | tee $(METRICS_DIR)/vt.txt

# One session per corner, and every corner runs even when one fails
check-port-clocks: $(ODB) $(metrics_spef) | $(foreach corner,$(PORT_CLOCK_CORNERS),$(metrics_libs_$(corner)))
	@mkdir -p $(METRICS_DIR)
	@status=0; \
	$(foreach corner,$(PORT_CLOCK_CORNERS), \
	  $(call metrics_port_clocks,$(corner),$(ODB),$(SPEF),$(METRICS_DIR)/port_clocks_$(corner).txt) || status=1;) \
	exit $$status

# Broken copies that each check must reject. Each generator writes the start
# of the failure line that the check must print.

# $(call metrics_expect_failure,NAME,COMMAND)
define metrics_expect_failure
	@if $(2) > $(METRICS_FAULTS_DIR)/$(1).txt 2>&1; then \
	  cat $(METRICS_FAULTS_DIR)/$(1).txt; echo "$(1): the check passed a broken database"; exit 1; \
	fi
	@awk '(/^FAIL/ && shown++ < 20) || /^check_/' $(METRICS_FAULTS_DIR)/$(1).txt
	@grep -qF -f $(METRICS_FAULTS_DIR)/$(1).expected $(METRICS_FAULTS_DIR)/$(1).txt \
	  || { echo "$(1): the check failed, but not on '$$(cat $(METRICS_FAULTS_DIR)/$(1).expected)'"; exit 1; }
	@echo "$(1): rejected as expected"
endef

check-utilization-fault: $(ODB)
	@mkdir -p $(METRICS_FAULTS_DIR)
	SOURCE_DB=$(ODB) BROKEN_DB=$(METRICS_FAULTS_DIR)/cell_in_notch.odb EXPECTED=$(METRICS_FAULTS_DIR)/utilization.expected \
	  $(metrics_openroad) tests/faults/cell_in_notch.tcl
	$(call metrics_expect_failure,utilization,ODB=$(METRICS_FAULTS_DIR)/cell_in_notch.odb $(metrics_openroad) scripts/check_utilization.tcl)

check-vt-fault: $(ODB)
	@mkdir -p $(METRICS_FAULTS_DIR)
	SOURCE_DB=$(ODB) BROKEN_DB=$(METRICS_FAULTS_DIR)/slvt.odb EXPECTED=$(METRICS_FAULTS_DIR)/vt.expected \
	  $(metrics_openroad) tests/faults/swap_to_slvt.tcl
	$(call metrics_expect_failure,vt,ODB=$(METRICS_FAULTS_DIR)/slvt.odb $(metrics_openroad) scripts/check_vt.tcl)

check-port-clocks-fault: $(ODB) | $(CELL_LIBS)
	@mkdir -p $(METRICS_FAULTS_DIR)
	SOURCE_DB=$(ODB) BROKEN_DB=$(METRICS_FAULTS_DIR)/late_port_clock.odb \
	  BROKEN_SPEF=$(METRICS_FAULTS_DIR)/late_port_clock.spef EXPECTED=$(METRICS_FAULTS_DIR)/port_clocks.expected \
	  $(metrics_openroad) tests/faults/late_port_clock.tcl
	$(call metrics_expect_failure,port_clocks,$(call metrics_port_clocks,SS,$(METRICS_FAULTS_DIR)/late_port_clock.odb,$(METRICS_FAULTS_DIR)/late_port_clock.spef,/dev/null))

check-metrics-faults: check-utilization-fault check-vt-fault check-port-clocks-fault
