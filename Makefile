# ===========================================================================
# Makefile  Boninite-DPD implementation flow
# ===========================================================================

include flow/config.mk

export FLOW_DIR  = flow
export BUILD_DIR ?= build/$(DESIGN_NAME)
export SDC_FUNC  = flow/constraints/dpd_func.sdc
export TMPDIR    = /tmp
export QT_QPA_PLATFORM = offscreen

STAMPS   = $(BUILD_DIR)/stamps
OPENROAD = openroad -threads $(THREADS) -no_init -exit
RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts grt route eco final gds check early own-checks insertion-bad signoff clean FORCE
all: place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage reruns when the hash of its inputs or of the settings that its
# scripts read changes, never for a date alone. A command-line override
# counts through the value that the scripts read, so one that equals the
# default reruns nothing. The stamp file is rewritten only when the hash
# differs.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.files
	@python3 flow/scripts/stage_settings.py $(1) >> $@.files
	@{ cat $@.files; echo; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_NETLIST = $(BUILD_DIR)/synth/$(DESIGN_NAME)_synth.v

SYNTH_SOURCES = $(if $(SYNTH_FILES),$(SYNTH_FILES),$(RTL))

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(DESIGN_JSON) $(SYNTH_SOURCES) flow/scripts/synth.tcl)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(BUILD_DIR)/synth
	STAGE_DIR=$(BUILD_DIR)/synth yosys -q -l $(BUILD_DIR)/synth/synth.log -c flow/scripts/synth.tcl
	python3 flow/scripts/synth_units.py $(BUILD_DIR)/synth/synth_stat.json > $(BUILD_DIR)/synth/synth_units.rpt
	@cat $(BUILD_DIR)/synth/synth_units.rpt

synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# OpenROAD stages, each from the previous checkpoint
# ---------------------------------------------------------------------------
# $(1) stage, $(2) input checkpoint, $(3) scripts that the stage sources
# besides its own. cts, route and final follow place the same way, each with
# its own script under flow/scripts.
# The stages read the functional SDC alone; the other modes' SDCs serve the
# sign-off, the views and the hand-off, so a change there reruns no stage.
OPENROAD_SCRIPTS = flow/scripts/setup.tcl flow/scripts/report.tcl flow/scripts/scan_stitch.tcl $(SDC_FUNC)

define openroad_stage
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(call stamp,$(2) $(OPENROAD_SCRIPTS) $(3) flow/scripts/$(1).tcl)

$(BUILD_DIR)/$(1)/$(DESIGN_NAME)_$(1).odb: $(STAMPS)/$(1).sha
	@rm -rf $(BUILD_DIR)/$(1) && mkdir -p $(BUILD_DIR)/$(1)
	STAGE_DIR=$(BUILD_DIR)/$(1) $(OPENROAD) -log $(BUILD_DIR)/$(1)/$(1).log flow/scripts/$(1).tcl > $(BUILD_DIR)/$(1)/$(1).out
	@cat $(BUILD_DIR)/$(1)/metrics

$(1): $(BUILD_DIR)/$(1)/$(DESIGN_NAME)_$(1).odb
endef

$(eval $(call openroad_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call openroad_stage,pdn,$(BUILD_DIR)/floorplan/$(DESIGN_NAME)_floorplan.odb))
$(eval $(call openroad_stage,place,$(BUILD_DIR)/pdn/$(DESIGN_NAME)_pdn.odb))
$(eval $(call openroad_stage,cts,$(BUILD_DIR)/place/$(DESIGN_NAME)_place.odb,flow/scripts/clock_libs.tcl flow/scripts/repair_hold.tcl flow/scripts/clock_report.tcl flow/scripts/icg_clone.tcl flow/scripts/clock_leaf_split.tcl flow/scripts/clock_branch_move.tcl flow/scripts/clock_leaf_size.tcl flow/scripts/scan_restitch.tcl))
$(eval $(call openroad_stage,grt,$(BUILD_DIR)/cts/$(DESIGN_NAME)_cts.odb,flow/scripts/clock_libs.tcl flow/scripts/repair_hold.tcl flow/scripts/clock_report.tcl flow/scripts/lockup_to_pins.tcl))
$(eval $(call openroad_stage,route,$(BUILD_DIR)/grt/$(DESIGN_NAME)_grt.odb,flow/scripts/clock_libs.tcl flow/scripts/via_resistance.tcl))
$(eval $(call openroad_stage,eco,$(BUILD_DIR)/route/$(DESIGN_NAME)_route.odb,flow/scripts/clock_libs.tcl flow/scripts/repair_hold.tcl))
$(eval $(call openroad_stage,final,$(BUILD_DIR)/eco/$(DESIGN_NAME)_eco.odb,flow/scripts/clock_libs.tcl flow/scripts/via_resistance.tcl))

# ---------------------------------------------------------------------------
# Stream-out
# ---------------------------------------------------------------------------
# The layer map's LEF paths count from the DEF's folder, so the map is made
# there. The stream is written again with zero dates, because def2stream
# stamps every structure with the time of writing and the hand-off checksums
# must repeat from build to build.
FINAL_DIR = $(BUILD_DIR)/final
GDS       = $(FINAL_DIR)/$(DESIGN_NAME)_final.gds

$(GDS): $(FINAL_DIR)/$(DESIGN_NAME)_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FINAL_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(SC_SLVT_LEF) $(MACRO_LEF) --reference-dir $(FINAL_DIR)
	klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FINAL_DIR)/$(DESIGN_NAME)_final.def \
	  -rd in_files="$(GDS_FILES)" -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1
	@grep -i "error" $(FINAL_DIR)/gds.log && { rm -f $@; exit 1; } || true
	@test -s $@ || { echo "gds: no stream written, see $(FINAL_DIR)/gds.log"; exit 1; }
	$(PYTHON_EXE) scripts/gds_fix_dates.py $@ >> $(FINAL_DIR)/gds.log

gds: $(GDS)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
PLACED ?= $(BUILD_DIR)/place/$(DESIGN_NAME)_place.odb

check: $(PLACED)
	openroad -no_init -exit -python scripts/check_floorplan.py $(PLACED)

early: $(PLACED)
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --early $(PLACED)

# Hand-off views and their agreement check
include flow/views.mk

# Hand-off SDCs, their check, and the hand-off folder
include flow/handoff.mk

# Project checks on the final macro, and the insertion check's bad input
own-checks: $(GDS)
	scripts/own_checks.sh $(BUILD_DIR)

insertion-bad: $(PLACED)
	tests/unit/clock/insertion_bad.sh

# ---------------------------------------------------------------------------
# Row level
# ---------------------------------------------------------------------------
include flow/row.mk

# ---------------------------------------------------------------------------
# Sign-off of both levels
# ---------------------------------------------------------------------------
# From a clean checkout: the macro to GDS and its views, the full sign-off
# run, the project's own checks, the views check, then the row to GDS, its
# sign-off run and the flat timing of both levels, then the hand-off SDC
# check against the macro's sign-off run and the hand-off folder. Every step
# runs; any failure fails the target at the end. RELEASE=1 applies the
# sign-off command's release bars at both levels (make signoff RELEASE=1).
# RECORD=1 has both sign-off runs write their figures to runs/signoff.csv.
# The sign-off command refuses it beside RELEASE=1, since a release compares
# its figures with the record: write the record in a run of its own first.
RELEASE      ?=
RECORD       ?=
SIGNOFF_ARGS  = -j $(THREADS) $(if $(RELEASE),--release) $(if $(RECORD),--record)

signoff: $(GDS) views
	@status=0; \
	signoff run signoff/dpd.toml $(SIGNOFF_ARGS) || status=1; \
	scripts/own_checks.sh $(BUILD_DIR) || status=1; \
	$(MAKE) -s check-views || status=1; \
	{ $(MAKE) -s row-final && signoff run signoff/row.toml $(SIGNOFF_ARGS); } || status=1; \
	$(MAKE) -s row-flat || status=1; \
	$(MAKE) -s check-handoff-sdc || status=1; \
	$(MAKE) -s handoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

FORCE:
