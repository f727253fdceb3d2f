# Hold buffers of a database by the paths they serve, from launch to capture

HOLD_ODB ?= $(BUILD_DIR)/final.odb
HOLD_DIR := $(BUILD_DIR)/hold_trace

.PHONY: hold-buffers

# The database is not a prerequisite, so that the report never starts the
# flow. The old report goes first, and a database without hold buffers
# fails the target.
hold-buffers:
	@test -r "$(HOLD_ODB)" || { echo "hold-buffers: database HOLD_ODB='$(HOLD_ODB)' is missing"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/hold_buffers.txt $(HOLD_DIR)/hold_chains.txt
	@start=$$(date +%s); \
	HOLD_ODB=$(HOLD_ODB) HOLD_OUT=$(HOLD_DIR) $(OPENROAD) -no_splash -no_init -exit -threads 1 scripts/hold_buffers.tcl \
	  > $(HOLD_DIR)/hold_buffers.log 2>&1 || { tail -n 20 $(HOLD_DIR)/hold_buffers.log; exit 1; }; \
	echo "hold-buffers $$(( $$(date +%s) - start )) s"
	@cat $(HOLD_DIR)/hold_buffers.txt
