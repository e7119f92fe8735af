# ============================================================================
# integration.mk - clock insertion delay for the chip's clock tree
# ============================================================================

PSR_ROOT        ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME       ?= /opt/orfs/flow

PSR_SIGNED      ?= base_eco_touch
PSR_CLOCK_ODB   ?= $(PSR_ROOT)/build/flow/results/asap7/psr/$(PSR_SIGNED)/6_final.odb
PSR_CLOCK_SPEF  ?= $(basename $(PSR_CLOCK_ODB)).spef
PSR_CLOCK_SDC   ?= $(PSR_ROOT)/constraints/psr_func.sdc
PSR_CLOCK_DIR   ?= $(PSR_ROOT)/build/integration

# One ORFS 'run' session per corner, so that only that corner's Liberty is
# loaded. Its log lands under $(PSR_CLOCK_DIR)/orfs.
PSR_CLOCK_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PSR_ROOT)/flow/config.mk \
                WORK_HOME=$(abspath $(PSR_CLOCK_DIR))/orfs \
                FLOW_VARIANT=clock \
                NUM_CORES=4 \
                PSR_CLOCK_ODB=$(abspath $(PSR_CLOCK_ODB)) \
                PSR_CLOCK_SPEF=$(abspath $(PSR_CLOCK_SPEF)) \
                PSR_CLOCK_SDC=$(abspath $(PSR_CLOCK_SDC)) \
                run RUN_SCRIPT=$(PSR_ROOT)/scripts/clock_insertion.tcl

PSR_CLOCK_CORNERS ?= slow fast

.PHONY: clock-insertion clock-insertion-bad

# ----------------------------------------------------------------------------
# Insertion delay, SS and FF
# ----------------------------------------------------------------------------

# A corner counts only if the last line of its report is the script's PASS
clock-insertion:
	@mkdir -p $(PSR_CLOCK_DIR)
	@status=0; \
	for corner in $(PSR_CLOCK_CORNERS); do \
	  report=$(abspath $(PSR_CLOCK_DIR))/clock_insertion_$$corner.rpt; \
	  rm -f $$report; \
	  $(PSR_CLOCK_RUN) RUN_LOG_NAME_STEM=clock_insertion_$$corner \
	    PSR_CLOCK_CORNER=$$corner PSR_CLOCK_REPORT=$$report || status=1; \
	  tail -n 1 $$report 2>/dev/null | grep -q ': RESULT PASS' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock-insertion: FAIL"; exit 1; fi; \
	echo "clock-insertion: PASS"

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# Expected to fail: clk_csr defined on scan_en, which reaches no clock pin
PSR_CLOCK_BAD = $(abspath $(PSR_CLOCK_DIR))/bad

clock-insertion-bad:
	@mkdir -p $(PSR_CLOCK_BAD)
	@printf '%s\n' \
	  'create_clock -name clk     -period 889  [get_ports clk]' \
	  'create_clock -name clk_csr -period 4000 [get_ports scan_en]' \
	  'set_propagated_clock [all_clocks]' > $(PSR_CLOCK_BAD)/no_sinks.sdc
	$(MAKE) --no-print-directory -f $(PSR_ROOT)/scripts/integration.mk clock-insertion \
	  PSR_CLOCK_CORNERS=slow PSR_CLOCK_SDC=$(PSR_CLOCK_BAD)/no_sinks.sdc PSR_CLOCK_DIR=$(PSR_CLOCK_BAD)
