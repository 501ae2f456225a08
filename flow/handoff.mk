# ===========================================================================
# handoff.mk  Hand-off SDCs, chain definition and hand-off folder
# ===========================================================================

HANDOFF_MODES    = func shift capture
HANDOFF_CORNERS  = ss tt ff
HANDOFF_SDC_DIR ?= $(BUILD_DIR)/handoff_sdc
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_ITEMS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_TIMING   = $(foreach item,$(HANDOFF_ITEMS),$(HANDOFF_SDC_DIR)/$(item).ports)
HANDOFF_SDCS     = $(foreach item,$(HANDOFF_ITEMS),$(HANDOFF_SDC_DIR)/$(DESIGN_TOP)_$(item).sdc)
HANDOFF_STAMPS   = $(foreach item,$(HANDOFF_ITEMS),$(STAMPS)/handoff_sdc_$(item).sha)
HANDOFF_SCRIPTS  = flow/handoff.mk flow/scripts/handoff_sdc.tcl flow/scripts/handoff_slacks.tcl \
                   flow/scripts/handoff_sdc.py
# The sign-off run whose slacks the hand-off SDCs must give again
SIGNOFF_REPORT  ?= build/signoff/$(DESIGN_NAME)/report.json
CHAINS           = $(BUILD_DIR)/final/$(DESIGN_NAME)_chains.txt

# Mode and corner of a MODE_CORNER stem
handoff_mode     = $(word 1,$(subst _, ,$*))
handoff_corner   = $(word 2,$(subst _, ,$*))

export HANDOFF_SDC_DIR HANDOFF_DIR SIGNOFF_REPORT

.PHONY: handoff-sdc check-handoff-sdc handoff-sdc-bad chains chain-trace-bad handoff

# ---------------------------------------------------------------------------
# Register clock arrival and the flow SDC's port slacks, one openroad
# session for each mode and corner (static pattern rules, as for the views)
# ---------------------------------------------------------------------------
$(HANDOFF_STAMPS): $(STAMPS)/handoff_sdc_%.sha: $(VIEW_LIBS) FORCE
	$(call stamp,$(VIEW_ODB) $(VIEW_DIR)/$(DESIGN_TOP)_$(handoff_corner).spef \
	  flow/constraints/dpd_$(handoff_mode).sdc $(HANDOFF_SCRIPTS))

$(HANDOFF_TIMING): $(HANDOFF_SDC_DIR)/%.ports: $(STAMPS)/handoff_sdc_%.sha
	@mkdir -p $(HANDOFF_SDC_DIR)
	HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) HANDOFF_ODB=$(VIEW_ODB) \
	  HANDOFF_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$(handoff_corner).spef \
	  openroad -threads $(VIEW_THREADS) -no_init -exit -log $(HANDOFF_SDC_DIR)/$*.log \
	  flow/scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$*.out

# ---------------------------------------------------------------------------
# One SDC per mode and corner that stands alone: no helper, no flow
# branches, the register clock arrival of its corner as numbers
# (flow/scripts/handoff_sdc.py)
# ---------------------------------------------------------------------------
$(HANDOFF_SDCS): $(HANDOFF_SDC_DIR)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_SDC_DIR)/%.ports
	python3 flow/scripts/handoff_sdc.py $(handoff_mode) $(handoff_corner) \
	  flow/constraints/dpd_$(handoff_mode).sdc $(HANDOFF_SDC_DIR)/$*.arrival $@

handoff-sdc: $(HANDOFF_SDCS)

# ---------------------------------------------------------------------------
# Each hand-off SDC, read with the final netlist and its corner's views and
# parasitics, gives the flow SDC's slack through every port at that corner
# and the sign-off run's worst slacks at SS and FF, each within 1 ps
# ---------------------------------------------------------------------------
check-handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_TIMING)
	scripts/check_handoff_sdc.sh $(HANDOFF_SDC_DIR) $(SIGNOFF_REPORT) $(HANDOFF_ITEMS)

# The check must fail on a dropped output delay and on a shifted arrival
handoff-sdc-bad: $(HANDOFF_SDCS) $(HANDOFF_TIMING)
	tests/unit/handoff/handoff_sdc_bad.sh

# ---------------------------------------------------------------------------
# Scan chain definition, traced from the final database
# ---------------------------------------------------------------------------
$(STAMPS)/chains.sha: $(BUILD_DIR)/final/$(DESIGN_NAME)_final.odb FORCE
	$(call stamp,$(BUILD_DIR)/final/$(DESIGN_NAME)_final.odb flow/scripts/chain_def.tcl)

$(CHAINS): $(STAMPS)/chains.sha
	CHAIN_ODB=$(BUILD_DIR)/final/$(DESIGN_NAME)_final.odb CHAIN_OUT=$@ \
	  openroad -no_init -exit -log $(BUILD_DIR)/final/chain_def.log flow/scripts/chain_def.tcl

chains: $(CHAINS)

# The project's checks read the definition
own-checks signoff: $(CHAINS)

# The scan trace must fail on two swapped flops of one chain
chain-trace-bad: $(CHAINS)
	tests/unit/dft/chain_trace_bad.sh

# ---------------------------------------------------------------------------
# Hand-off folder: GDS, LEF, Liberty at SS, TT and FF with their register
# arrival, netlists with and without supply pins, SPEF of each corner, the
# SDCs of each mode and corner, the chain definition, BUILD and SHA256SUMS
# (scripts/handoff.sh)
# ---------------------------------------------------------------------------
handoff: $(GDS) $(VIEW_LIBS) $(HANDOFF_SDCS) $(CHAINS)
	scripts/handoff.sh
