# Setup and hold of every clock gate's enable on the final database: the
# gating check at the gate and the worst path into its enable register

GATE_TIMING_CORNERS := ss ff
GATE_TIMING_REPORTS := $(foreach corner,$(GATE_TIMING_CORNERS),$(BUILD_DIR)/reports/gate_enable_$(corner).txt)

.PHONY: gate-enable-timing
gate-enable-timing: $(GATE_TIMING_REPORTS)
	@for report in $^; do head -n 1 $$report; grep -c '^u_\|^g_' $$report > /dev/null || { echo "gate-enable-timing: $$report has no gate"; exit 1; }; tail -n 1 $$report; done

# The database is not built here, so that a report can be taken on any
# finished build folder: make final first.
$(GATE_TIMING_REPORTS): $(BUILD_DIR)/reports/gate_enable_%.txt: scripts/gate_enable_timing.tcl $(COMMON) $(FUNC_SDC) FORCE
	@test -r $(BUILD_DIR)/final.odb -a -r $(BUILD_DIR)/final.spef \
	  || { echo "gate-enable-timing: no final database in $(BUILD_DIR) (make final first)"; exit 1; }
	@mkdir -p $(@D)
	GATE_CORNER=$* GATE_REPORT=$@.tmp ODB=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/final.spef \
	  $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS) scripts/gate_enable_timing.tcl \
	  > $(BUILD_DIR)/logs/gate_enable_$*.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/gate_enable_$*.log; exit 1; }
	@mv $@.tmp $@

# Clock arrivals of the output stage's hold registers beside the registers
# that feed them, at SS and FF, on a stage after the tree (default tree_fix)
ARRIVAL_STAGE ?= tree_fix
ARRIVAL_REPORTS := $(foreach corner,ss ff,$(BUILD_DIR)/reports/arrivals_$(ARRIVAL_STAGE)_$(corner).txt)

.PHONY: gate-arrivals
gate-arrivals: $(ARRIVAL_REPORTS)
	@cat $^

# The stage is not a prerequisite, so that no stage is built here (a make
# that built one beside a running build would remake the same files).
$(BUILD_DIR)/reports/arrivals_$(ARRIVAL_STAGE)_%.txt: scripts/gate_arrivals.tcl FORCE | $(CELL_LIBS) $(FAST_CELL_LIBS)
	@test -r $(BUILD_DIR)/$(ARRIVAL_STAGE).odb || { echo "gate-arrivals: $(BUILD_DIR)/$(ARRIVAL_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	@ARRIVAL_CORNER=$* ARRIVAL_REPORT=$@.tmp ODB=$(BUILD_DIR)/$(ARRIVAL_STAGE).odb \
	  $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS) scripts/gate_arrivals.tcl \
	  > $(BUILD_DIR)/logs/arrivals_$(ARRIVAL_STAGE)_$*.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/arrivals_$(ARRIVAL_STAGE)_$*.log; exit 1; }
	@mv $@.tmp $@
