# ===========================================================================
# handoff.mk  Hand-off SDCs, chain definition and hand-off folder
# ===========================================================================

HANDOFF_MODES    = func shift capture
HANDOFF_SDC_DIR ?= $(BUILD_DIR)/handoff_sdc
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_SPEF     = $(VIEW_DIR)/$(DESIGN_TOP)_ss.spef
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_SCRIPTS  = flow/handoff.mk flow/scripts/handoff_sdc.tcl flow/scripts/handoff_slacks.tcl \
                   flow/scripts/handoff_sdc.py
# The sign-off run whose slacks the hand-off SDCs must give again
SIGNOFF_REPORT  ?= build/signoff/$(DESIGN_NAME)/report.json
CHAINS           = $(BUILD_DIR)/final/$(DESIGN_NAME)_chains.txt

export HANDOFF_SDC_DIR HANDOFF_DIR SIGNOFF_REPORT

.PHONY: handoff-sdc check-handoff-sdc handoff-sdc-bad chains chain-trace-bad handoff
.PRECIOUS: $(STAMPS)/handoff_sdc_%.sha

# ---------------------------------------------------------------------------
# One SDC per mode that stands alone: no helper, no flow branches, the
# register clock arrival as numbers (flow/scripts/handoff_sdc.py)
# ---------------------------------------------------------------------------
$(STAMPS)/handoff_sdc_%.sha: $(VIEW_DIR)/$(DESIGN_TOP)_ss.lib FORCE
	$(call stamp,$(VIEW_ODB) $(HANDOFF_SPEF) flow/constraints/dpd_$*.sdc $(HANDOFF_SCRIPTS))

$(HANDOFF_SDC_DIR)/$(DESIGN_TOP)_%.sdc: $(STAMPS)/handoff_sdc_%.sha
	@mkdir -p $(HANDOFF_SDC_DIR)
	HANDOFF_MODE=$* HANDOFF_ODB=$(VIEW_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  openroad -threads $(VIEW_THREADS) -no_init -exit -log $(HANDOFF_SDC_DIR)/$*.log \
	  flow/scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$*.out
	python3 flow/scripts/handoff_sdc.py $* flow/constraints/dpd_$*.sdc $(HANDOFF_SDC_DIR)/$*.arrival $@

handoff-sdc: $(HANDOFF_SDCS)

# ---------------------------------------------------------------------------
# Each hand-off SDC, read with the final netlist and the SS parasitics, gives
# the sign-off run's worst setup and hold slack of its mode and the flow
# SDC's slack through every port, each within 1 ps
# ---------------------------------------------------------------------------
check-handoff-sdc: $(HANDOFF_SDCS)
	scripts/check_handoff_sdc.sh $(HANDOFF_SDC_DIR) $(SIGNOFF_REPORT) $(HANDOFF_MODES)

# The check must fail on a dropped output delay and on a shifted arrival
handoff-sdc-bad: $(HANDOFF_SDCS)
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
# three SDCs, the chain definition, BUILD and SHA256SUMS (scripts/handoff.sh)
# ---------------------------------------------------------------------------
handoff: $(GDS) $(VIEW_LIBS) $(HANDOFF_SDCS) $(CHAINS)
	scripts/handoff.sh
