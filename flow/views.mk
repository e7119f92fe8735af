# ============================================================================
# views.mk - hand-off views of the routed block
# ============================================================================

PSR_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

PSR_SIGNED    ?= base_eco_touch
PSR_VIEWS_ODB ?= $(PSR_ROOT)/build/flow/results/asap7/psr/$(PSR_SIGNED)/6_final.odb
PSR_VIEWS_GDS ?= $(dir $(PSR_VIEWS_ODB))6_final.gds
PSR_VIEWS_DIR ?= $(PSR_ROOT)/build/views

PSR_VIEWS_DATABASE = $(abspath $(PSR_VIEWS_ODB))
PSR_VIEWS_OUT      = $(abspath $(PSR_VIEWS_DIR))
PSR_VIEWS_LOGS     = $(PSR_VIEWS_OUT)/logs

# Every step is an openroad session of its own, started by the flow's run
# target so that the platform's library lists are in its environment. The
# first argument names the log and the second the script.
PSR_VIEWS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PSR_ROOT)/flow/config.mk \
                WORK_HOME=$(PSR_ROOT)/build/flow \
                FLOW_VARIANT=views \
                LOG_DIR=$(PSR_VIEWS_LOGS) \
                NUM_CORES=4 \
                PSR_VIEWS_ODB=$(PSR_VIEWS_DATABASE) \
                PSR_VIEWS_DIR=$(PSR_VIEWS_OUT) \
                run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(PSR_ROOT)/flow/$(2)

PSR_VIEWS_SOURCES = $(PSR_ROOT)/constraints/psr_func.sdc \
                    $(PSR_ROOT)/constraints/psr_shift.sdc \
                    $(PSR_ROOT)/constraints/psr_common.tcl

PSR_VIEWS_FILES = psr.gds psr.lef psr.v psr_pwr.v psr.spef \
                  psr_func.sdc psr_shift.sdc psr_ss.lib psr_ff.lib \
                  $(addprefix constraints/,$(notdir $(PSR_VIEWS_SOURCES)))

.PHONY: views views-check views-bad views-check-bad

PSR_VIEWS_CHECK = tclsh $(PSR_ROOT)/flow/views_check.tcl

views: $(addprefix $(PSR_VIEWS_OUT)/,$(PSR_VIEWS_FILES))
	$(PSR_VIEWS_CHECK) $(PSR_VIEWS_OUT) $(PSR_VIEWS_FILES)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A missing input is dropped from the prerequisites, so that the step itself
# fails on it (cp, or read_db in the session) rather than make's search for a
# rule
$(PSR_VIEWS_OUT)/psr.gds: $(wildcard $(PSR_VIEWS_GDS))
	mkdir -p $(@D)
	cp $(abspath $(PSR_VIEWS_GDS)) $@

PSR_VIEWS_LAYOUT = $(addprefix $(PSR_VIEWS_OUT)/,psr.lef psr.v psr_pwr.v psr.spef)

$(PSR_VIEWS_LAYOUT) &: $(wildcard $(PSR_VIEWS_DATABASE)) $(PSR_ROOT)/flow/views_layout.tcl
	mkdir -p $(PSR_VIEWS_LOGS)
	rm -f $(PSR_VIEWS_LAYOUT)
	$(call PSR_VIEWS_RUN,layout,views_layout.tcl)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

$(PSR_VIEWS_OUT)/psr_%.sdc: $(PSR_VIEWS_OUT)/psr.spef $(PSR_VIEWS_SOURCES) $(PSR_ROOT)/flow/views_sdc.tcl
	rm -f $@
	$(call PSR_VIEWS_RUN,sdc_$*,views_sdc.tcl) PSR_VIEWS_MODE=$*

$(PSR_VIEWS_OUT)/constraints/%: $(PSR_ROOT)/constraints/%
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Each corner gets a session of its own
$(PSR_VIEWS_OUT)/psr_ss.lib: $(PSR_VIEWS_OUT)/psr.spef $(PSR_VIEWS_SOURCES) $(PSR_ROOT)/flow/views_model.tcl
	rm -f $@
	$(call PSR_VIEWS_RUN,model_ss,views_model.tcl) PSR_VIEWS_CORNER=slow PSR_VIEWS_LIB=$@

$(PSR_VIEWS_OUT)/psr_ff.lib: $(PSR_VIEWS_OUT)/psr.spef $(PSR_VIEWS_SOURCES) $(PSR_ROOT)/flow/views_model.tcl
	rm -f $@
	$(call PSR_VIEWS_RUN,model_ff,views_model.tcl) PSR_VIEWS_CORNER=fast PSR_VIEWS_LIB=$@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

views-check:
	$(PSR_VIEWS_CHECK) $(PSR_VIEWS_OUT) $(PSR_VIEWS_FILES)

# Both targets are expected to fail. The first points every step at a
# database that does not exist, the second checks the views with the two
# models swapped, so that the fast one is the slower.
PSR_VIEWS_BAD     ?= $(PSR_ROOT)/build/views_bad
PSR_VIEWS_SWAPPED ?= $(PSR_ROOT)/build/views_swapped

views-bad:
	$(MAKE) --no-print-directory -k -f $(PSR_ROOT)/flow/views.mk views \
	  PSR_VIEWS_ODB=$(PSR_ROOT)/build/flow/results/asap7/psr/missing/6_final.odb \
	  PSR_VIEWS_DIR=$(PSR_VIEWS_BAD)

views-check-bad:
	rm -rf $(PSR_VIEWS_SWAPPED)
	mkdir -p $(PSR_VIEWS_SWAPPED)/constraints
	for file in $(PSR_VIEWS_FILES); do ln -s $(PSR_VIEWS_OUT)/$$file $(PSR_VIEWS_SWAPPED)/$$file; done
	ln -sf $(PSR_VIEWS_OUT)/psr_ss.lib $(PSR_VIEWS_SWAPPED)/psr_ff.lib
	ln -sf $(PSR_VIEWS_OUT)/psr_ff.lib $(PSR_VIEWS_SWAPPED)/psr_ss.lib
	$(PSR_VIEWS_CHECK) $(PSR_VIEWS_SWAPPED) $(PSR_VIEWS_FILES)
