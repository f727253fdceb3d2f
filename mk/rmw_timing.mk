# Setup of the dHidden read-modify-write paths at every corner, each with the
# common-path credit that OpenSTA gives it (scripts/rmw_timing.tcl). By
# default on the final database with its SPEF; RMW_ODB and RMW_SPEF= take an
# earlier stage with parasitics estimated from placement, for development.

RMW_CORNERS := ss tt ff
RMW_ODB ?= $(BUILD_DIR)/final.odb
RMW_SPEF ?= $(BUILD_DIR)/final.spef
RMW_REPORTS := $(foreach corner,$(RMW_CORNERS),$(BUILD_DIR)/reports/rmw_$(corner).txt)

.PHONY: rmw-timing
rmw-timing: $(RMW_REPORTS)
	@for report in $^; do cat $$report; done

$(RMW_REPORTS): $(BUILD_DIR)/reports/rmw_%.txt: scripts/rmw_timing.tcl $(COMMON) $(FUNC_SDC) FORCE | $(CELL_LIBS) $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)
	@test -r $(RMW_ODB) || { echo "rmw-timing: $(RMW_ODB) is missing (make final first)"; exit 1; }
	@test -z "$(RMW_SPEF)" -o -r "$(RMW_SPEF)" || { echo "rmw-timing: $(RMW_SPEF) is missing"; exit 1; }
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	@RMW_CORNER=$* RMW_REPORT=$@.tmp ODB=$(RMW_ODB) SPEF=$(RMW_SPEF) \
	  $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS) scripts/rmw_timing.tcl \
	  > $(BUILD_DIR)/logs/rmw_$*.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/rmw_$*.log; exit 1; }
	@grep -q '^8 paths$$' $@.tmp || { echo "rmw-timing: $@.tmp does not end with its 8 paths"; exit 1; }
	@mv $@.tmp.paths $(@:.txt=_paths.txt)
	@mv $@.tmp $@
