DESIGN := issime_fce
BUILD_DIR ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
THREADS ?= 8
LANES ?= 8
PLACE_DENSITY ?= 0.62

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD flow scripts)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# abc hangs under a long TMPDIR or without TERM
export TMPDIR := /tmp
export TERM ?= dumb

export DESIGN BUILD_DIR THREADS LANES PLACE_DENSITY FLOW_HOME

design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES = $(call design_field,files)
RTL_INCLUDES = $(call design_field,inc)

FUNC_SDC := constraints/func.sdc
COMMON := flow/common.tcl
# Hold repair helpers for cts_repair, grt and eco: shift-mode hold behind the
# input ports, and the extra hold margin at the SRAM clock pins
HOLD_HELPERS := flow/shift_hold.tcl flow/sram_hold.tcl constraints/shift.sdc

# Run-time copies of the SS Liberty, LVT first
VT_FLAVOURS := LVT RVT SLVT
LIB_DIR := $(BUILD_DIR)/lib
lib_files = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LIBS := $(call lib_files,SS)
FAST_CELL_LIBS := $(call lib_files,FF)
TYPICAL_CELL_LIBS := $(call lib_files,TT)
export CELL_LIBS FAST_CELL_LIBS TYPICAL_CELL_LIBS

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# A stage reruns when the hash of its inputs changes, whatever their dates.
define record_inputs
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
	@echo "== $(1)"
	@start=$$(date +%s); \
	THREADS=$(or $(2),$(THREADS)) $(OPENROAD) -no_splash -no_init -exit -threads $(or $(2),$(THREADS)) flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/reports/$(1).runtime
endef

.PHONY: FORCE
FORCE:

# Stages
$(BUILD_DIR)/synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call record_inputs,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl,LANES=$(LANES) $(CELL_LIBS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs | $(CELL_LIBS)
	@echo "== synth"
	@start=$$(date +%s); \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	$(YOSYS) -q -l $(BUILD_DIR)/logs/synth.log -c flow/synth.tcl \
	  || { tail -n 20 $(BUILD_DIR)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/reports/synth.runtime
	@cat $(BUILD_DIR)/reports/synth_vt.txt

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v FORCE
	$(call record_inputs,$(BUILD_DIR)/synth.v flow/floorplan.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs | $(CELL_LIBS)
	$(call run_openroad,floorplan)

$(BUILD_DIR)/tapcell.inputs: $(BUILD_DIR)/floorplan.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/floorplan.odb flow/tapcell.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/tapcell.odb: $(BUILD_DIR)/tapcell.inputs
	$(call run_openroad,tapcell)

$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/tapcell.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/tapcell.odb flow/pdn.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.inputs
	$(call run_openroad,pdn)

$(BUILD_DIR)/scan.inputs: $(BUILD_DIR)/pdn.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/pdn.odb $(BUILD_DIR)/synth_no_scan.txt flow/scan.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.inputs
	$(call run_openroad,scan)

$(BUILD_DIR)/global_place.inputs: $(BUILD_DIR)/scan.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/scan.odb flow/global_place.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS) PLACE_DENSITY=$(PLACE_DENSITY))

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.inputs
	$(call run_openroad,global_place)

$(BUILD_DIR)/stitch.inputs: $(BUILD_DIR)/global_place.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/global_place.odb flow/stitch.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/stitch.inputs
	$(call run_openroad,stitch)

$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/stitch.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/stitch.odb flow/place.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.inputs
	$(call run_openroad,place)

$(BUILD_DIR)/place_repair.inputs: $(BUILD_DIR)/place.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/place.odb flow/place_repair.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/place_repair.odb: $(BUILD_DIR)/place_repair.inputs
	$(call run_openroad,place_repair)

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place_repair.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/place_repair.odb flow/cts.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs | $(FAST_CELL_LIBS)
	$(call run_openroad,cts)

$(BUILD_DIR)/tree_fix.inputs: $(BUILD_DIR)/cts.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/cts.odb flow/tree_fix.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/tree_fix.odb: $(BUILD_DIR)/tree_fix.inputs
	$(call run_openroad,tree_fix)

$(BUILD_DIR)/sram_clocks.inputs: $(BUILD_DIR)/tree_fix.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/tree_fix.odb flow/sram_clocks.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/sram_clocks.odb: $(BUILD_DIR)/sram_clocks.inputs
	$(call run_openroad,sram_clocks)

$(BUILD_DIR)/cts_repair.inputs: $(BUILD_DIR)/sram_clocks.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/sram_clocks.odb flow/cts_repair.tcl $(HOLD_HELPERS) $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/cts_repair.odb: $(BUILD_DIR)/cts_repair.inputs | $(FAST_CELL_LIBS)
	$(call run_openroad,cts_repair)

$(BUILD_DIR)/grt.inputs: $(BUILD_DIR)/cts_repair.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/cts_repair.odb flow/grt.tcl $(HOLD_HELPERS) $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.inputs | $(FAST_CELL_LIBS)
	$(call run_openroad,grt)

# Detailed routing takes most of the run, so it gets more threads of its own.
DRT_THREADS ?= 12

$(BUILD_DIR)/hold_split.inputs: $(BUILD_DIR)/grt.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/grt.odb flow/hold_split.tcl $(HOLD_HELPERS) $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/hold_split.odb: $(BUILD_DIR)/hold_split.inputs | $(FAST_CELL_LIBS)
	$(call run_openroad,hold_split)

$(BUILD_DIR)/hold_repair.inputs: $(BUILD_DIR)/hold_split.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/hold_split.odb flow/hold_repair.tcl $(HOLD_HELPERS) $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/hold_repair.odb: $(BUILD_DIR)/hold_repair.inputs | $(FAST_CELL_LIBS)
	$(call run_openroad,hold_repair)

$(BUILD_DIR)/drt.inputs: $(BUILD_DIR)/hold_repair.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/hold_repair.odb flow/drt.tcl $(COMMON) $(FUNC_SDC),THREADS=$(DRT_THREADS))

$(BUILD_DIR)/drt.odb: $(BUILD_DIR)/drt.inputs | $(FAST_CELL_LIBS)
	$(call run_openroad,drt,$(DRT_THREADS))

# Extraction of the routed stages runs in a session of its own, since it
# drops the router's patches from the database it reads.
EXTRACTED_STAGES := drt clock_split eco
$(foreach stage,$(EXTRACTED_STAGES),$(BUILD_DIR)/$(stage)_extract.inputs): $(BUILD_DIR)/%_extract.inputs: $(BUILD_DIR)/%.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/$*.odb flow/extract.tcl,)

$(foreach stage,$(EXTRACTED_STAGES),$(BUILD_DIR)/$(stage).spef): $(BUILD_DIR)/%.spef: $(BUILD_DIR)/%_extract.inputs
	@mkdir -p $(BUILD_DIR)/logs
	EXTRACT_STAGE=$* $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS) flow/extract.tcl \
	  > $(BUILD_DIR)/logs/extract_$*.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/extract_$*.log; exit 1; }

# Clock split: clock pins over the slew aim at TT, at the far end of long
# wires, get a buffer beside them, and the nets that changed are routed
# again. Its extraction serves the clock and timing ECOs, which change no
# wire.
$(BUILD_DIR)/clock_split.inputs: $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt.spef FORCE
	$(call record_inputs,$(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt.spef flow/clock_split.tcl flow/route_eco.tcl \
	  scripts/port_registers.tcl $(COMMON) $(FUNC_SDC),THREADS=$(DRT_THREADS))

$(BUILD_DIR)/clock_split.odb: $(BUILD_DIR)/clock_split.inputs | $(TYPICAL_CELL_LIBS)
	$(call run_openroad,clock_split,$(DRT_THREADS))

# Clock ECO: flavour swaps in the clock tree on the routed extraction bring
# the port registers and SRAM clock pins inside their windows and lower
# clock slews. No wire changes.
$(BUILD_DIR)/clock_eco.inputs: $(BUILD_DIR)/clock_split.odb $(BUILD_DIR)/clock_split.spef FORCE
	$(call record_inputs,$(BUILD_DIR)/clock_split.odb $(BUILD_DIR)/clock_split.spef flow/clock_eco.tcl flow/vt_swap.tcl \
	  scripts/port_registers.tcl scripts/clock_arrival.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD_DIR)/clock_eco.odb: $(BUILD_DIR)/clock_eco.inputs | $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)
	$(call run_openroad,clock_eco)

$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/clock_eco.odb $(BUILD_DIR)/clock_split.spef FORCE
	$(call record_inputs,$(BUILD_DIR)/clock_eco.odb $(BUILD_DIR)/clock_split.spef flow/eco.tcl flow/vt_swap.tcl flow/route_eco.tcl $(HOLD_HELPERS) $(COMMON) $(FUNC_SDC),THREADS=$(DRT_THREADS))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.inputs | $(FAST_CELL_LIBS)
	$(call run_openroad,eco,$(DRT_THREADS))

# Shift-mode hold behind the input ports on the ECO's extraction, judged
# with the fast corner alone as sign-off judges it; buffers that it adds are
# routed.
$(BUILD_DIR)/shift_eco.inputs: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.spef FORCE
	$(call record_inputs,$(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.spef flow/shift_eco.tcl flow/route_eco.tcl $(HOLD_HELPERS) $(COMMON) $(FUNC_SDC),THREADS=$(DRT_THREADS))

$(BUILD_DIR)/shift_eco.odb: $(BUILD_DIR)/shift_eco.inputs | $(FAST_CELL_LIBS)
	$(call run_openroad,shift_eco,$(DRT_THREADS))

# The final stage takes the shift hold ECO's database, or an earlier routed
# stage's with ROUTED_STAGE= (drt to see the routed design before the ECOs).
ROUTED_STAGE ?= shift_eco
export ROUTED_STAGE

$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/$(ROUTED_STAGE).odb FORCE
	$(call record_inputs,$(BUILD_DIR)/$(ROUTED_STAGE).odb flow/final.tcl $(COMMON) $(FUNC_SDC),THREADS=$(THREADS) ROUTED_STAGE=$(ROUTED_STAGE))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.inputs | $(FAST_CELL_LIBS)
	$(call run_openroad,final)

# GDS: the DEF with the kit's cell layouts. The SRAMs have no layout, and
# KLayout finds the LEFs from the DEF's folder.
KLAYOUT ?= klayout
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(BUILD_DIR)/final.tmp.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/gds.log; exit 1; }
	mv $(BUILD_DIR)/final.tmp.gds $@

# Hand-off views, gathered in one folder for the chip
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_LIBS_ss := $(CELL_LIBS)
VIEW_LIBS_tt := $(TYPICAL_CELL_LIBS)
VIEW_LIBS_ff := $(FAST_CELL_LIBS)
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner)_max.lib)
VIEW_MIN_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner)_min.lib)
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .spef)
VIEW_MODES := func shift
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEWS := $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBERTY) $(VIEW_MIN_LIBERTY) $(VIEW_COPIES) $(VIEW_SDC)

# final.tcl writes these beside the database.
$(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb ;

$(BUILD_DIR)/abstract.inputs: $(BUILD_DIR)/final.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/final.odb flow/abstract.tcl $(COMMON),THREADS=$(THREADS))

$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD_DIR)/abstract.inputs
	@mkdir -p $(@D)
	$(call run_openroad,abstract)

# write_timing_model adds the delay of the clock port's driving cell to every
# arc, so the models are written without set_driving_cell.
$(BUILD_DIR)/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@.tmp
	@! grep -n set_driving_cell $@.tmp || { echo "$@: set_driving_cell left in"; exit 1; }
	mv $@.tmp $@

# With several corners loaded, write_timing_model gives the fast model the
# slow clock-to-output, so every corner has a session of its own. Each
# session writes the late model (max analysis) and the early one (min).
VIEW_LIBERTY_INPUTS := $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/timing_model_$(corner).inputs)

$(VIEW_LIBERTY_INPUTS): $(BUILD_DIR)/timing_model_%.inputs: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef \
    $(BUILD_DIR)/func_model.sdc FORCE
	$(call record_inputs,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(BUILD_DIR)/func_model.sdc \
	  flow/timing_model.tcl scripts/derate_timing_model.tcl $(COMMON),THREADS=$(THREADS) $(VIEW_LIBS_$*))

$(VIEWS_DIR)/$(DESIGN)_%_max.lib $(VIEWS_DIR)/$(DESIGN)_%_min.lib: $(BUILD_DIR)/timing_model_%.inputs \
    | $(CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(@D)
	@echo "== timing_model $*"
	@start=$$(date +%s); \
	VIEW_CORNER=$* $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS) flow/timing_model.tcl \
	  > $(BUILD_DIR)/logs/timing_model_$*.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/timing_model_$*.log; exit 1; }; \
	echo "timing_model $* $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/reports/timing_model_$*.runtime

$(VIEW_COPIES): $(VIEWS_DIR)/$(DESIGN).%: $(BUILD_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

# The SDC views, their comparison and the views check are in mk/views.mk.
views: $(VIEWS)

$(BUILD_DIR)/reports/place.png: $(BUILD_DIR)/place.odb flow/place_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -no_init flow/place_image.tcl > $(BUILD_DIR)/logs/place_image.log 2>&1
	@test -s $@ || { tail -n 20 $(BUILD_DIR)/logs/place_image.log; exit 1; }

$(BUILD_DIR)/reports/route.png: $(BUILD_DIR)/final.odb flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -no_init flow/route_image.tcl > $(BUILD_DIR)/logs/route_image.log 2>&1
	@test -s $@ || { tail -n 20 $(BUILD_DIR)/logs/route_image.log; exit 1; }

.PHONY: synth floorplan tapcell pdn scan global_place stitch place place_repair cts tree_fix sram_clocks cts_repair grt hold_split hold_repair drt clock_split clock_eco eco shift_eco final gds views check-floorplan ci-flow clean
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
tapcell: $(BUILD_DIR)/tapcell.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb
global_place: $(BUILD_DIR)/global_place.odb
stitch: $(BUILD_DIR)/stitch.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/reports/place.png
place_repair: $(BUILD_DIR)/place_repair.odb
cts: $(BUILD_DIR)/cts.odb
tree_fix: $(BUILD_DIR)/tree_fix.odb
sram_clocks: $(BUILD_DIR)/sram_clocks.odb
cts_repair: $(BUILD_DIR)/cts_repair.odb
grt: $(BUILD_DIR)/grt.odb
hold_split: $(BUILD_DIR)/hold_split.odb
hold_repair: $(BUILD_DIR)/hold_repair.odb
drt: $(BUILD_DIR)/drt.odb
clock_split: $(BUILD_DIR)/clock_split.odb
clock_eco: $(BUILD_DIR)/clock_eco.odb
eco: $(BUILD_DIR)/eco.odb
shift_eco: $(BUILD_DIR)/shift_eco.odb
final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/reports/route.png
gds: $(BUILD_DIR)/final.gds

# Floorplan and scan check of a placed database
CHECK_DB ?= $(BUILD_DIR)/place.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

ci-flow: stitch
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/stitch.odb

clean:
	rm -rf $(BUILD_DIR)

# CI: model tests, then the function checks, the RTL runs of the half-load
# masks and the 4-lane compaction runs beside the flow to stitched chains
# and the early sign-off of that database
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_JOBS ?= 6

.PHONY: test-model ci-function ci-early ci
test-model:
	$(PYTHON) -m pytest -q model

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_function

ci-early: ci-flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/stitch.odb --out build/signoff/ci_early

ci: test-model
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-function > build/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory bench-masks > build/ci_bench_masks.log 2>&1 & masks=$$!; \
	$(MAKE) --no-print-directory bench-lanes > build/ci_bench_lanes.log 2>&1 & lanes=$$!; \
	flow=0; $(MAKE) --no-print-directory ci-early || flow=$$?; \
	function_status=0; wait $$function || function_status=$$?; \
	masks_status=0; wait $$masks || masks_status=$$?; \
	lanes_status=0; wait $$lanes || lanes_status=$$?; \
	cat build/ci_function.log build/ci_bench_masks.log build/ci_bench_lanes.log; \
	test $$flow -eq 0 -a $$function_status -eq 0 -a $$masks_status -eq 0 -a $$lanes_status -eq 0

# Own checks on the final layout and netlist
-include $(wildcard mk/*.mk)

# Full sign-off from a clean checkout: the flow to GDS, the sign-off command
# and the project's own checks. Every step runs, and any that does not pass
# fails the target at the end. Only SIGNOFF PASS counts as signed off.
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/$(DESIGN)
OWN_CHECKS := check-utilization check-vt check-port-clocks check-scan check-reset-x bench-masks bench-lanes check-power

.PHONY: signoff signoff-run
signoff-run: $(BUILD_DIR)/final.gds
	@mkdir -p build
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff.log
	@tail -n 1 build/signoff.log | grep -q '^SIGNOFF PASS'

signoff: $(BUILD_DIR)/final.gds
	@failed=""; \
	$(MAKE) --no-print-directory signoff-run || failed="$$failed signoff-run"; \
	for check in views $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not passed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
