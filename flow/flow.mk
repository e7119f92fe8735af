# ============================================================================
# flow.mk - ORFS stage targets and the CI flow check
# ============================================================================

PSR_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
PSR_VARIANT ?= base
PSR_CORES   ?= 8

PSR_WORK    = $(PSR_ROOT)/build/flow
PSR_RESULTS = $(PSR_WORK)/results/asap7/psr/$(PSR_VARIANT)
PSR_LOGS    = $(PSR_WORK)/logs/asap7/psr/$(PSR_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line; DFFHQx4 is added because it has no scan twin. The HB delay cells
# stay barred here and are freed for hold repair alone in post_cts.tcl.
PSR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PSR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PSR_ROOT)/flow/config.mk \
           WORK_HOME=$(PSR_WORK) \
           FLOW_VARIANT=$(PSR_VARIANT) \
           NUM_CORES=$(PSR_CORES) \
           DONT_USE_CELLS="$(PSR_DONT_USE)"

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route final

synth:
	$(PSR_ORFS) synth

floorplan:
	$(PSR_ORFS) floorplan

place:
	$(PSR_ORFS) place

cts:
	$(PSR_ORFS) cts

route:
	$(PSR_ORFS) route

final:
	$(PSR_ORFS) finish

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------

# flow/eco.tcl repairs slew, setup and hold and buffers the scan outputs on
# a copy of the routed database of PSR_VARIANT, with the flow's extraction
# of its finished layout. Only new and resized cells move, only the nets
# whose pins changed are routed again, and the finishing steps then run in
# variant PSR_VARIANT_eco.
PSR_ECO_VARIANT = $(PSR_VARIANT)_eco
PSR_ECO_FROM    = $(PSR_RESULTS)
PSR_ECO_RESULTS = $(PSR_WORK)/results/asap7/psr/$(PSR_ECO_VARIANT)
PSR_ECO_REPORTS = $(PSR_WORK)/reports/asap7/psr/$(PSR_ECO_VARIANT)
PSR_ECO_LOGS    = $(PSR_WORK)/logs/asap7/psr/$(PSR_ECO_VARIANT)
PSR_ECO_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(PSR_ROOT)/flow/config.mk \
                  WORK_HOME=$(PSR_WORK) \
                  FLOW_VARIANT=$(PSR_ECO_VARIANT) \
                  NUM_CORES=$(PSR_CORES) \
                  DONT_USE_CELLS="$(PSR_DONT_USE)"

.PHONY: eco eco-route

eco: $(PSR_ECO_RESULTS)/6_final.gds

$(PSR_ECO_RESULTS)/6_final.gds: $(PSR_ECO_RESULTS)/5_2_route.odb
	$(PSR_ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The script overwrites the copied database, so a failed run must remove it.
# It follows the routed block's 6_final.odb, not its GDS: ORFS merges the
# GDS again at every 'make final', since 6_final.def is older than the
# report log that it depends on, and a GDS dependency then ran the ECO again
# on an unchanged block.
$(PSR_ECO_RESULTS)/5_2_route.odb: $(PSR_ECO_FROM)/6_final.odb $(PSR_ROOT)/flow/eco.tcl $(PSR_ROOT)/flow/eco_procs.tcl $(PSR_ROOT)/flow/wire_ends.tcl
	rm -rf $(PSR_ECO_RESULTS) $(PSR_ECO_REPORTS) $(PSR_ECO_LOGS)
	mkdir -p $(PSR_ECO_RESULTS) $(PSR_ECO_REPORTS) $(PSR_ECO_LOGS)
	cp $(PSR_ECO_FROM)/5_2_route.odb $(PSR_ECO_FROM)/5_1_grt.sdc $(PSR_ECO_FROM)/1_2_yosys.v $(PSR_ECO_RESULTS)/
	cp $(PSR_WORK)/reports/asap7/psr/$(PSR_VARIANT)/scan_chains.txt $(PSR_ECO_REPORTS)/
	$(PSR_ECO_ORFS) run RUN_LOG_NAME_STEM=5_2_eco RUN_SCRIPT=$(PSR_ROOT)/flow/eco.tcl \
	  PSR_ECO_SPEF_SLOW=$(PSR_ECO_FROM)/6_final.spef PSR_ECO_SPEF_FAST=$(PSR_ECO_FROM)/6_final.spef \
	  || { rm -f $@; exit 1; }
	$(PSR_ECO_ORFS) run RUN_LOG_NAME_STEM=5_2_wire_ends RUN_SCRIPT=$(PSR_ROOT)/flow/wire_ends.tcl \
	  || { rm -f $@; exit 1; }

eco-route: $(PSR_ECO_RESULTS)/5_2_route.odb

# flow/eco_touch.tcl reads the extraction of the ECO's finished layout and
# makes a small round on a copy of its routed database: the SLVT flavour on
# cells of setup paths below its target, and a delay cell ahead of hold
# endpoints below its target. Only the nets whose pins changed are routed
# again, and the finishing steps then run in variant PSR_VARIANT_eco_touch,
# the layout that sign-off reads.
PSR_TOUCH_VARIANT = $(PSR_ECO_VARIANT)_touch
PSR_TOUCH_RESULTS = $(PSR_WORK)/results/asap7/psr/$(PSR_TOUCH_VARIANT)
PSR_TOUCH_REPORTS = $(PSR_WORK)/reports/asap7/psr/$(PSR_TOUCH_VARIANT)
PSR_TOUCH_LOGS    = $(PSR_WORK)/logs/asap7/psr/$(PSR_TOUCH_VARIANT)
PSR_TOUCH_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(PSR_ROOT)/flow/config.mk \
                    WORK_HOME=$(PSR_WORK) \
                    FLOW_VARIANT=$(PSR_TOUCH_VARIANT) \
                    NUM_CORES=$(PSR_CORES) \
                    DONT_USE_CELLS="$(PSR_DONT_USE)"

.PHONY: eco-touch

eco-touch: $(PSR_TOUCH_RESULTS)/6_final.gds

$(PSR_TOUCH_RESULTS)/6_final.gds: $(PSR_TOUCH_RESULTS)/5_2_route.odb
	$(PSR_TOUCH_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The script overwrites the copied database, so a failed run must remove it
$(PSR_TOUCH_RESULTS)/5_2_route.odb: $(PSR_ECO_RESULTS)/6_final.gds $(PSR_ROOT)/flow/eco_touch.tcl $(PSR_ROOT)/flow/eco_procs.tcl $(PSR_ROOT)/flow/wire_ends.tcl
	rm -rf $(PSR_TOUCH_RESULTS) $(PSR_TOUCH_REPORTS) $(PSR_TOUCH_LOGS)
	mkdir -p $(PSR_TOUCH_RESULTS) $(PSR_TOUCH_REPORTS) $(PSR_TOUCH_LOGS)
	cp $(PSR_ECO_RESULTS)/5_2_route.odb $(PSR_ECO_RESULTS)/5_1_grt.sdc $(PSR_ECO_RESULTS)/1_2_yosys.v $(PSR_TOUCH_RESULTS)/
	cp $(PSR_ECO_REPORTS)/scan_chains.txt $(PSR_TOUCH_REPORTS)/
	$(PSR_TOUCH_ORFS) run RUN_LOG_NAME_STEM=5_2_touch RUN_SCRIPT=$(PSR_ROOT)/flow/eco_touch.tcl \
	  PSR_TOUCH_SPEF=$(PSR_ECO_RESULTS)/6_final.spef \
	  || { rm -f $@; exit 1; }
	$(PSR_TOUCH_ORFS) run RUN_LOG_NAME_STEM=5_2_wire_ends RUN_SCRIPT=$(PSR_ROOT)/flow/wire_ends.tcl \
	  || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# CI: flow through global placement, then its checks
# ----------------------------------------------------------------------------

# Each check can be pointed at another database or SDC to show that it fails
PSR_CI_ODB       ?= $(PSR_RESULTS)/3_3_place_gp.odb
PSR_CI_SDC_FUNC  ?= $(PSR_ROOT)/constraints/psr_func.sdc
PSR_CI_SDC_SHIFT ?= $(PSR_ROOT)/constraints/psr_shift.sdc
PSR_CI_LOGS       = $(PSR_LOGS)/ci

PSR_RUN = $(PSR_ORFS) run RUN_LOG_NAME_STEM=ci/$(1) RUN_SCRIPT=$(2) PSR_CI_ODB=$(PSR_CI_ODB)

.PHONY: flow-ci flow-ci-place flow-ci-check floorplan-check

flow-ci: flow-ci-place
	$(MAKE) --no-print-directory -f $(PSR_ROOT)/flow/flow.mk flow-ci-check

flow-ci-place:
	$(PSR_ORFS) $(PSR_RESULTS)/3_3_place_gp.odb

# A constraint that matches nothing shows as an STA warning while the SDC is
# read, so the log between the markers must hold none
flow-ci-check:
	mkdir -p $(PSR_CI_LOGS)
	$(call PSR_RUN,func,$(PSR_ROOT)/flow/ci_check.tcl) PSR_CI_MODE=func PSR_CI_SDC=$(PSR_CI_SDC_FUNC)
	$(call PSR_RUN,shift,$(PSR_ROOT)/flow/ci_check.tcl) PSR_CI_MODE=shift PSR_CI_SDC=$(PSR_CI_SDC_SHIFT)
	for mode in func shift; do \
	  if sed -n '/^ci: reading SDC/,/^ci: SDC read/p' $(PSR_CI_LOGS)/$$mode.log | grep -E 'WARNING|ERROR'; then \
	    echo "flow-ci: the $$mode SDC names objects that do not exist"; exit 1; \
	  fi; \
	done
	$(MAKE) --no-print-directory -f $(PSR_ROOT)/flow/flow.mk floorplan-check
	@echo "flow-ci: PASS"

floorplan-check:
	mkdir -p $(PSR_CI_LOGS)
	$(call PSR_RUN,floorplan,$(PSR_ROOT)/scripts/check_floorplan.tcl) PSR_CHECK_CHAINS=1

# ----------------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------------

.PHONY: report-place

report-place:
	$(PSR_ORFS) run RUN_LOG_NAME_STEM=report_place RUN_SCRIPT=$(PSR_ROOT)/scripts/report_place.tcl PSR_REPORT_ODB=$(PSR_RESULTS)/3_place.odb
