# ===========================================================================
# row.mk  Row flow targets, synthesis to GDS and flat timing
# ===========================================================================
# Included by the Makefile after flow/config.mk, whose kit settings the row
# shares. The macro's views come from its own build (ROW_VIEWS).

include flow/row/config.mk

export BUILD_DIR_ROW ?= build/row

ROW_STAMPS   = $(BUILD_DIR_ROW)/stamps
ROW_OPENROAD = openroad -threads $(ROW_THREADS) -no_init -exit
ROW_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROW_DESIGN_JSON)"))["files"]))')
ROW_SDC      = $(wildcard flow/constraints/row_*.sdc)
ROW_VIEWS_IN = $(ROW_MACRO_LEF) $(ROW_MACRO_LIB_SS) $(ROW_MACRO_LIB_FF) \
               $(ROW_VIEWS)/boninite_dpd_ss.arrival $(ROW_VIEWS)/boninite_dpd_ff.arrival

.PHONY: row-synth row-floorplan row-pdn row-place row-route row-final row-flat row-clean FORCE

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# As for the macro: a stage reruns when the hash of its inputs or of the
# settings that its scripts read changes; an override counts by its value
define row_stamp
	@mkdir -p $(ROW_STAMPS)
	@sha256sum $(1) > $@.files
	@python3 flow/scripts/stage_settings.py $(1) >> $@.files
	@{ cat $@.files; echo; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: row $(notdir $@) changed"; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
ROW_SYNTH_NETLIST = $(BUILD_DIR_ROW)/synth/$(ROW_DESIGN_NAME)_synth.v

$(ROW_STAMPS)/synth.sha: FORCE
	$(call row_stamp,$(ROW_DESIGN_JSON) $(ROW_RTL) flow/row/synth.tcl)

$(ROW_SYNTH_NETLIST): $(ROW_STAMPS)/synth.sha
	@mkdir -p $(BUILD_DIR_ROW)/synth
	STAGE_DIR=$(BUILD_DIR_ROW)/synth yosys -q -l $(BUILD_DIR_ROW)/synth/synth.log -c flow/row/synth.tcl

row-synth: $(ROW_SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# OpenROAD stages, each from the previous checkpoint
# ---------------------------------------------------------------------------
# $(1) stage, $(2) input checkpoint, $(3) further inputs
ROW_SCRIPTS = flow/row/setup.tcl flow/scripts/report.tcl $(ROW_SDC)

define row_stage
$(ROW_STAMPS)/$(1).sha: $(2) FORCE
	$$(call row_stamp,$(2) $(ROW_SCRIPTS) $(ROW_VIEWS_IN) $(3) flow/row/$(1).tcl)

$(BUILD_DIR_ROW)/$(1)/$(ROW_DESIGN_NAME)_$(1).odb: $(ROW_STAMPS)/$(1).sha
	@rm -rf $(BUILD_DIR_ROW)/$(1) && mkdir -p $(BUILD_DIR_ROW)/$(1)
	STAGE_DIR=$(BUILD_DIR_ROW)/$(1) $(ROW_OPENROAD) -log $(BUILD_DIR_ROW)/$(1)/$(1).log flow/row/$(1).tcl > $(BUILD_DIR_ROW)/$(1)/$(1).out
	@cat $(BUILD_DIR_ROW)/$(1)/metrics

row-$(1): $(BUILD_DIR_ROW)/$(1)/$(ROW_DESIGN_NAME)_$(1).odb
endef

$(eval $(call row_stage,floorplan,$(ROW_SYNTH_NETLIST)))
$(eval $(call row_stage,pdn,$(BUILD_DIR_ROW)/floorplan/$(ROW_DESIGN_NAME)_floorplan.odb))
$(eval $(call row_stage,place,$(BUILD_DIR_ROW)/pdn/$(ROW_DESIGN_NAME)_pdn.odb))
$(eval $(call row_stage,route,$(BUILD_DIR_ROW)/place/$(ROW_DESIGN_NAME)_place.odb))
$(eval $(call row_stage,final,$(BUILD_DIR_ROW)/route/$(ROW_DESIGN_NAME)_route.odb,$(ROW_MACRO_GDS) flow/scripts/via_resistance.tcl))

# ---------------------------------------------------------------------------
# Flat timing of both levels
# ---------------------------------------------------------------------------
# Each level's sign-off run, where it has one, else the flows' own final
# netlists and SPEF; ROW_FLAT_DPD_OUT and ROW_FLAT_ROW_OUT name other runs
row-flat:
	@mkdir -p $(BUILD_DIR_ROW)/flat
	ROW_FLAT_DIR=$(BUILD_DIR_ROW)/flat \
	ROW_FLAT_ROW_NETLIST=$(BUILD_DIR_ROW)/final/$(ROW_DESIGN_NAME)_final.v \
	ROW_FLAT_ROW_SPEF=$(BUILD_DIR_ROW)/final/$(ROW_DESIGN_NAME)_final.spef \
	  sta -threads $(ROW_THREADS) -no_init -no_splash -exit scripts/row_flat_timing.tcl \
	  > $(BUILD_DIR_ROW)/flat/flat.log 2>&1; \
	  status=$$?; grep -v "^Warning" $(BUILD_DIR_ROW)/flat/flat.log; exit $$status

row-clean:
	rm -rf $(BUILD_DIR_ROW)

FORCE:
