# ============================================================================
# cell_breakdown.mk - cell growth from synthesis to the final layout
# ============================================================================

PSR_BREAKDOWN_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME               ?= /opt/orfs/flow

PSR_SIGNED              ?= base_eco_touch
PSR_BREAKDOWN_RESULTS   ?= $(PSR_BREAKDOWN_ROOT)/build/flow/results/asap7/psr
PSR_CHECK_ODB           ?= $(PSR_BREAKDOWN_RESULTS)/$(PSR_SIGNED)/6_final.odb
PSR_BREAKDOWN_NETLIST   ?= $(dir $(PSR_CHECK_ODB))1_2_yosys.v
PSR_BREAKDOWN_DIR       ?= $(PSR_BREAKDOWN_ROOT)/build/cell_breakdown
PSR_BREAKDOWN_THREADS   ?= 2

# Stage databases of the flow before the ECO, in order, each with its
# label. A cell that none of them holds belongs to the last stage.
PSR_BREAKDOWN_STAGE_DIR ?= $(PSR_BREAKDOWN_RESULTS)/base
PSR_BREAKDOWN_STAGES    ?= floorplan              $(PSR_BREAKDOWN_STAGE_DIR)/2_floorplan.odb \
                           placement              $(PSR_BREAKDOWN_STAGE_DIR)/3_place.odb \
                           {clock tree}           $(PSR_BREAKDOWN_STAGE_DIR)/4_cts.odb \
                           {global route}         $(PSR_BREAKDOWN_STAGE_DIR)/5_1_grt.odb \
                           {detailed route}       $(PSR_BREAKDOWN_STAGE_DIR)/6_final.odb
PSR_BREAKDOWN_LAST_STAGE ?= ECO

# Percent of the cells added after synthesis that may fall in no class
PSR_BREAKDOWN_REMAINDER ?= 0.5

# Class keys of cell_breakdown.tcl to leave out
PSR_BREAKDOWN_DROP      ?=

# The netlist is read through an ORFS 'run' step for the platform's LEF
# files; its log lands under $(PSR_BREAKDOWN_DIR)/orfs
PSR_BREAKDOWN_REPORT    = $(PSR_BREAKDOWN_DIR)/cell_breakdown.rpt
PSR_BREAKDOWN_TABLE     = $(PSR_BREAKDOWN_DIR)/cell_breakdown.rst
PSR_BREAKDOWN_RUN       = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                          DESIGN_CONFIG=$(PSR_BREAKDOWN_ROOT)/flow/config.mk \
                          WORK_HOME=$(PSR_BREAKDOWN_DIR)/orfs \
                          FLOW_VARIANT=breakdown \
                          NUM_CORES=$(PSR_BREAKDOWN_THREADS) \
                          RUN_SCRIPT=$(PSR_BREAKDOWN_ROOT)/scripts/cell_breakdown.tcl \
                          RUN_LOG_NAME_STEM=cell_breakdown \
                          PSR_CHECK_ODB=$(PSR_CHECK_ODB) \
                          PSR_BREAKDOWN_NETLIST=$(PSR_BREAKDOWN_NETLIST) \
                          PSR_BREAKDOWN_STAGES="$(strip $(PSR_BREAKDOWN_STAGES))" \
                          PSR_BREAKDOWN_LAST_STAGE="$(PSR_BREAKDOWN_LAST_STAGE)" \
                          PSR_BREAKDOWN_REMAINDER=$(PSR_BREAKDOWN_REMAINDER) \
                          PSR_BREAKDOWN_DROP="$(PSR_BREAKDOWN_DROP)" \
                          PSR_BREAKDOWN_REPORT=$(PSR_BREAKDOWN_REPORT) \
                          PSR_BREAKDOWN_TABLE=$(PSR_BREAKDOWN_TABLE) \
                          run

.PHONY: cell-breakdown cell-breakdown-bad

# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

# The report counts only if its last line is the script's PASS
cell-breakdown:
	@mkdir -p $(PSR_BREAKDOWN_DIR)
	@rm -f $(PSR_BREAKDOWN_REPORT) $(PSR_BREAKDOWN_TABLE)
	@$(PSR_BREAKDOWN_RUN) \
	  && tail -n 1 $(PSR_BREAKDOWN_REPORT) 2>/dev/null | grep -q ': RESULT PASS' \
	  || { echo "cell-breakdown: FAIL"; exit 1; }
	@echo "cell-breakdown: PASS, table in $(PSR_BREAKDOWN_TABLE)"

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# Expected to fail: the class of hold buffers left out
cell-breakdown-bad:
	$(MAKE) --no-print-directory -f $(PSR_BREAKDOWN_ROOT)/scripts/cell_breakdown.mk cell-breakdown \
	  PSR_BREAKDOWN_DROP=hold PSR_BREAKDOWN_DIR=$(PSR_BREAKDOWN_DIR)/bad
