# ============================================================================
# correlate.mk - flow timing against sign-off's on one routed variant
# ============================================================================

SHELL := /bin/bash

PSR_ROOT         ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME        ?= /opt/orfs/flow
PYTHON           ?= python3

PSR_CORR_VARIANT ?= base
PSR_CORR_RESULTS ?= $(PSR_ROOT)/build/flow/results/asap7/psr/$(PSR_CORR_VARIANT)
PSR_CORR_SIGNOFF ?= $(PSR_ROOT)/build/signoff/$(PSR_CORR_VARIANT)_slack
PSR_CORR_DIR     ?= $(PSR_ROOT)/build/corr
PSR_CORR_COUNT   ?= 200
PSR_CORR_THREADS ?= 4
PSR_CORR_RC      ?= $(PSR_ROOT)/flow/layer_rc.tcl
PSR_CORR_RULES   ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
PSR_CORR_LAYERS  ?= $(PSR_CORR_DIR)/layers

PSR_CORR_REFERENCE = PSR_CORR_REFERENCE_SETUP=$(PSR_CORR_DIR)/signoff/setup_slow.endpoints \
                     PSR_CORR_REFERENCE_HOLD=$(PSR_CORR_DIR)/signoff/hold_fast.endpoints

# Each run is an ORFS 'run' step, which sets the corner Liberty lists and
# the platform; its log lands under $(PSR_CORR_DIR)/orfs
PSR_CORR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PSR_ROOT)/flow/config.mk \
                WORK_HOME=$(PSR_CORR_DIR)/orfs \
                FLOW_VARIANT=correlate \
                NUM_CORES=$(PSR_CORR_THREADS)
PSR_CORR_RUN  = $(PSR_CORR_ORFS) PSR_CORR_COUNT=$(PSR_CORR_COUNT) RUN_SCRIPT=$(PSR_ROOT)/scripts/correlate_timing.tcl run

.PHONY: correlate correlate-signoff correlate-routed correlate-estimate correlate-table correlate-table-bad \
        layer-rc-layers layer-rc-fit

# ----------------------------------------------------------------------------
# Views of the same endpoints
# ----------------------------------------------------------------------------

# Sign-off's own SPEF, one corner a session as sign-off times it. Its worst
# endpoints are the reference list of the other runs. 'signoff run ...
# --only slack --out build/signoff/VARIANT_slack' must have run first.
PSR_CORR_SIGNOFF_SPEF = PSR_CORR_ODB=$(PSR_CORR_RESULTS)/6_final.odb PSR_CORR_SOURCE=spef PSR_CORR_RC=$(PSR_CORR_RC) \
                        PSR_CORR_SPEF_SLOW=$(PSR_CORR_SIGNOFF)/parasitics/SS.spef \
                        PSR_CORR_SPEF_FAST=$(PSR_CORR_SIGNOFF)/parasitics/FF.spef \
                        PSR_CORR_OUT=$(PSR_CORR_DIR)/signoff

correlate-signoff:
	rm -rf $(PSR_CORR_DIR)/signoff
	$(PSR_CORR_RUN) RUN_LOG_NAME_STEM=signoff_slow CORNERS=slow $(PSR_CORR_SIGNOFF_SPEF)
	$(PSR_CORR_RUN) RUN_LOG_NAME_STEM=signoff_fast CORNERS=fast $(PSR_CORR_SIGNOFF_SPEF)

# The flow's own extraction of the finished layout, both corners in one
# session as the flow times
correlate-routed:
	rm -rf $(PSR_CORR_DIR)/routed
	$(PSR_CORR_RUN) RUN_LOG_NAME_STEM=routed $(PSR_CORR_REFERENCE) \
	  PSR_CORR_ODB=$(PSR_CORR_RESULTS)/6_final.odb PSR_CORR_SOURCE=spef PSR_CORR_RC=$(PSR_CORR_RC) \
	  PSR_CORR_SPEF_SLOW=$(PSR_CORR_RESULTS)/6_final.spef PSR_CORR_SPEF_FAST=$(PSR_CORR_RESULTS)/6_final.spef \
	  PSR_CORR_OUT=$(PSR_CORR_DIR)/routed

# The global route estimate with the layer RC of PSR_CORR_RC. Another file
# and name time the same database with other values.
PSR_CORR_ESTIMATE ?= estimate_fit

correlate-estimate:
	rm -rf $(PSR_CORR_DIR)/$(PSR_CORR_ESTIMATE)
	$(PSR_CORR_RUN) RUN_LOG_NAME_STEM=$(PSR_CORR_ESTIMATE) $(PSR_CORR_REFERENCE) \
	  PSR_CORR_ODB=$(PSR_CORR_RESULTS)/5_1_grt.odb PSR_CORR_SOURCE=global_route PSR_CORR_RC=$(PSR_CORR_RC) \
	  PSR_CORR_OUT=$(PSR_CORR_DIR)/$(PSR_CORR_ESTIMATE)

# ----------------------------------------------------------------------------
# Joined table
# ----------------------------------------------------------------------------

PSR_CORR_RUNS ?= estimate_release estimate_fit routed

PSR_CORR_TABLE = $(PYTHON) $(PSR_ROOT)/scripts/correlate_timing.py \
                 --signoff $(PSR_CORR_SIGNOFF)/timing/func --count $(PSR_CORR_COUNT) \
                 --spef reference=$(PSR_CORR_SIGNOFF)/parasitics/SS.spef \
                 $(foreach run,$(PSR_CORR_RUNS),--run $(run)=$(PSR_CORR_DIR)/$(run) \
                   $(if $(wildcard $(PSR_CORR_DIR)/$(run)/estimate_slow.spef),--spef $(run)=$(PSR_CORR_DIR)/$(run)/estimate_slow.spef))

# Fails unless the reference run equals sign-off's own slacks within 1 ps
correlate-table:
	$(PSR_CORR_TABLE) --reference $(PSR_CORR_DIR)/signoff --out $(PSR_CORR_DIR)/table.txt

# Expected to fail: the global route estimate taken for sign-off's view
correlate-table-bad:
	! $(PSR_CORR_TABLE) --reference $(PSR_CORR_DIR)/estimate_fit --out $(PSR_CORR_DIR)/table_bad.txt

correlate: correlate-signoff
	$(MAKE) --no-print-directory -f $(PSR_ROOT)/scripts/correlate.mk correlate-routed correlate-estimate
	$(MAKE) --no-print-directory -f $(PSR_ROOT)/scripts/correlate.mk correlate-table

# ----------------------------------------------------------------------------
# Layer RC fit
# ----------------------------------------------------------------------------

# The global route estimate with unit RC on one layer at a time, which gives
# the wire of every net and connection on each layer in the estimate's own
# route
layer-rc-layers:
	rm -rf $(PSR_CORR_LAYERS)
	$(PSR_CORR_ORFS) CORNERS=slow RUN_SCRIPT=$(PSR_ROOT)/scripts/estimate_layers.tcl RUN_LOG_NAME_STEM=layers \
	  PSR_LAYERS_ODB=$(PSR_CORR_RESULTS)/5_1_grt.odb PSR_LAYERS_OUT=$(PSR_CORR_LAYERS) run

# Rewrites the generated block of flow/layer_rc_fit.tcl from the flow's own
# extraction of the finished layout and the unit estimates above
layer-rc-fit:
	$(PYTHON) $(PSR_ROOT)/scripts/fit_layer_rc.py --rules $(PSR_CORR_RULES) \
	  --platform $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --def $(PSR_CORR_RESULTS)/6_final.def --spef $(PSR_CORR_RESULTS)/6_final.spef \
	  --layers $(PSR_CORR_LAYERS) --target $(PSR_ROOT)/flow/layer_rc_fit.tcl
