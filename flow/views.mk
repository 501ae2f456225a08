# ===========================================================================
# views.mk  Hand-off timing views, abstract and their check
# ===========================================================================

VIEW_DIR     ?= $(BUILD_DIR)/views
VIEW_ODB     ?= $(BUILD_DIR)/final/$(DESIGN_NAME)_final.odb
VIEW_SPEF    ?=
VIEW_CORNERS  = ss tt ff
VIEW_MODES    = func shift capture
VIEW_THREADS  = 2
VIEW_FUNC     = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib)
VIEW_SHIFT    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_shift_$(corner).lib)
VIEW_CAPTURE  = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_capture_$(corner).lib)
VIEW_LIBS     = $(VIEW_FUNC) $(VIEW_SHIFT) $(VIEW_CAPTURE)
VIEW_STAMPS   = $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_$(corner).sha)
VIEW_SCRIPTS  = flow/config.mk flow/views.mk flow/scripts/views.tcl flow/scripts/via_resistance.tcl \
                flow/constraints/dpd_views.sdc flow/constraints/dpd_func.sdc \
                flow/constraints/dpd_shift.sdc flow/constraints/dpd_capture.sdc

# The kit's typical files carry the same dates as the slow ones
export TT_LIB            = $(subst _SS_,_TT_,$(SS_LIB))
export TT_SLVT_LIB       = $(subst _SS_,_TT_,$(SS_SLVT_LIB))
export CLOCK_SLVT_LIB_TT = $(subst _SS_,_TT_,$(CLOCK_SLVT_LIB_SS))

export VIEW_DIR VIEW_ODB VIEW_SPEF

.PHONY: views check-views views-bad

# ---------------------------------------------------------------------------
# Views, one openroad session for each mode and corner
# ---------------------------------------------------------------------------
# The func session of a corner extracts its SPEF, which the test modes read,
# and the SS one also writes the abstract. The rules are static pattern
# rules, so that the stamps are explicit targets: reached through implicit
# rules alone, a stamp is an intermediate file, and make remade the test
# modes' views in every run although no stamp had changed.
$(VIEW_STAMPS): $(STAMPS)/views_%.sha: $(VIEW_ODB) FORCE
	$(call stamp,$(VIEW_ODB) $(VIEW_SPEF) $(VIEW_SCRIPTS))

$(VIEW_FUNC): $(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(STAMPS)/views_%.sha
	@mkdir -p $(VIEW_DIR)
	VIEW_MODE=func VIEW_CORNER=$* openroad -threads $(VIEW_THREADS) -no_init -exit \
	  -log $(VIEW_DIR)/views_$*.log flow/scripts/views.tcl > $(VIEW_DIR)/views_$*.out

$(VIEW_SHIFT): $(VIEW_DIR)/$(DESIGN_TOP)_shift_%.lib: $(STAMPS)/views_%.sha $(VIEW_DIR)/$(DESIGN_TOP)_%.lib
	VIEW_MODE=shift VIEW_CORNER=$* openroad -threads $(VIEW_THREADS) -no_init -exit \
	  -log $(VIEW_DIR)/views_shift_$*.log flow/scripts/views.tcl > $(VIEW_DIR)/views_shift_$*.out

$(VIEW_CAPTURE): $(VIEW_DIR)/$(DESIGN_TOP)_capture_%.lib: $(STAMPS)/views_%.sha $(VIEW_DIR)/$(DESIGN_TOP)_%.lib
	VIEW_MODE=capture VIEW_CORNER=$* openroad -threads $(VIEW_THREADS) -no_init -exit \
	  -log $(VIEW_DIR)/views_capture_$*.log flow/scripts/views.tcl > $(VIEW_DIR)/views_capture_$*.out

views: $(VIEW_LIBS)

# ---------------------------------------------------------------------------
# Agreement of each view with the flat block
# ---------------------------------------------------------------------------
# Each mode's view against the block in that mode, at every corner
check-views: $(VIEW_LIBS)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner openroad -threads $(VIEW_THREADS) -no_init -exit \
	      -log $(VIEW_DIR)/check_$${mode}_$$corner.log scripts/check_views.tcl > /dev/null || status=1; \
	    cat $(VIEW_DIR)/check_$${mode}_$$corner.rpt 2> /dev/null || { echo "check_views: no report in $$mode at $$corner"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The check must fail on a missing view, an unknown line, a shifted arc and
# a view of another mode
views-bad: $(VIEW_DIR)/$(DESIGN_TOP)_ss.lib
	tests/unit/views/views_bad.sh
