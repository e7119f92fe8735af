# ============================================================================
# checks_timing.mk - port register skew and long bus latency checks
# ============================================================================

PSR_ROOT          ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME         ?= /opt/orfs/flow

PSR_SIGNED        ?= base_eco_touch
PSR_CHECK_ODB     ?= $(PSR_ROOT)/build/flow/results/asap7/psr/$(PSR_SIGNED)/6_final.odb
PSR_CHECK_SPEF    ?= $(wildcard $(basename $(PSR_CHECK_ODB)).spef)
PSR_CHECK_SDC     ?= $(PSR_ROOT)/constraints/psr_func.sdc
PSR_CHECK_DIR     ?= $(PSR_ROOT)/build/checks
PSR_CHECK_THREADS ?= 2

# Each check runs as an ORFS 'run' step, which sets the corner Liberty lists,
# the platform and the layer RC; its log lands under $(PSR_CHECK_DIR)/orfs
PSR_CHECK_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PSR_ROOT)/flow/config.mk \
                WORK_HOME=$(PSR_CHECK_DIR)/orfs \
                FLOW_VARIANT=timing \
                NUM_CORES=$(PSR_CHECK_THREADS) \
                PSR_CHECK_ODB=$(PSR_CHECK_ODB) \
                PSR_CHECK_SPEF=$(PSR_CHECK_SPEF) \
                PSR_CHECK_SDC=$(PSR_CHECK_SDC) \
                run

# A report counts only if its last line is the script's own verdict, PASS
PSR_CHECK_VERDICT = tail -n 1 $(1) 2>/dev/null | grep -q ': RESULT PASS'

.PHONY: check-port-skew check-port-skew-bad check-port-skew-one bus-latency bus-latency-bad

# ----------------------------------------------------------------------------
# Port register skew, SS and FF
# ----------------------------------------------------------------------------

PSR_SKEW_TOLERANCE ?= 30

check-port-skew:
	@mkdir -p $(PSR_CHECK_DIR)
	@status=0; \
	for corner in slow fast; do \
	  report=$(PSR_CHECK_DIR)/port_skew_$$corner.rpt; \
	  rm -f $$report; \
	  $(PSR_CHECK_RUN) RUN_SCRIPT=$(PSR_ROOT)/scripts/check_port_skew.tcl RUN_LOG_NAME_STEM=port_skew_$$corner \
	    PSR_CHECK_CORNER=$$corner PSR_SKEW_TOLERANCE=$(PSR_SKEW_TOLERANCE) PSR_CHECK_REPORT=$$report || status=1; \
	  $(call PSR_CHECK_VERDICT,$$report) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-port-skew: FAIL"; exit 1; fi; \
	echo "check-port-skew: PASS"

# Expected to fail: a tolerance of 1 ps at SS
check-port-skew-bad:
	$(MAKE) --no-print-directory -f $(PSR_ROOT)/scripts/checks_timing.mk check-port-skew-one \
	  PSR_SKEW_CORNER=slow PSR_SKEW_TOLERANCE=1 PSR_SKEW_NAME=port_skew_slow PSR_CHECK_DIR=$(PSR_CHECK_DIR)/bad

check-port-skew-one:
	@mkdir -p $(PSR_CHECK_DIR)
	@rm -f $(PSR_CHECK_DIR)/$(PSR_SKEW_NAME).rpt
	@$(PSR_CHECK_RUN) RUN_SCRIPT=$(PSR_ROOT)/scripts/check_port_skew.tcl RUN_LOG_NAME_STEM=$(PSR_SKEW_NAME) \
	  PSR_CHECK_CORNER=$(PSR_SKEW_CORNER) PSR_SKEW_TOLERANCE=$(PSR_SKEW_TOLERANCE) \
	  PSR_CHECK_REPORT=$(PSR_CHECK_DIR)/$(PSR_SKEW_NAME).rpt \
	  && $(call PSR_CHECK_VERDICT,$(PSR_CHECK_DIR)/$(PSR_SKEW_NAME).rpt) \
	  || { echo "$(PSR_SKEW_NAME): FAIL"; exit 1; }
	@echo "$(PSR_SKEW_NAME): PASS"

# ----------------------------------------------------------------------------
# Long bus latency, SS
# ----------------------------------------------------------------------------

# Station counts come from the bus table in bus_latency.tcl; PSR_BUS_PLAN
# replaces single entries ("feedthrough 3")
PSR_BUS_PLAN ?=

bus-latency:
	@mkdir -p $(PSR_CHECK_DIR)
	@rm -f $(PSR_CHECK_DIR)/bus_latency.rpt
	@$(PSR_CHECK_RUN) RUN_SCRIPT=$(PSR_ROOT)/scripts/bus_latency.tcl RUN_LOG_NAME_STEM=bus_latency \
	  PSR_BUS_PLAN="$(PSR_BUS_PLAN)" PSR_CHECK_REPORT=$(PSR_CHECK_DIR)/bus_latency.rpt \
	  && $(call PSR_CHECK_VERDICT,$(PSR_CHECK_DIR)/bus_latency.rpt) \
	  || { echo "bus-latency: FAIL"; exit 1; }
	@echo "bus-latency: PASS"

# Expected to fail: the feedthrough planned at 3 stations instead of 2
bus-latency-bad:
	$(MAKE) --no-print-directory -f $(PSR_ROOT)/scripts/checks_timing.mk bus-latency \
	  PSR_BUS_PLAN="feedthrough 3" PSR_CHECK_DIR=$(PSR_CHECK_DIR)/bad
