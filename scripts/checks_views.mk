# ============================================================================
# checks_views.mk - hand-off views against the final layout
# ============================================================================

SHELL := /bin/bash

PSR_ROOT            ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME           ?= /opt/orfs/flow

PSR_SIGNED          ?= base_eco_touch
PSR_CHECK_ODB       ?= $(PSR_ROOT)/build/flow/results/asap7/psr/$(PSR_SIGNED)/6_final.odb
PSR_CHECK_SPEF      ?= $(wildcard $(basename $(PSR_CHECK_ODB)).spef)
PSR_CHECK_SDC       ?= $(PSR_ROOT)/constraints/psr_func.sdc
PSR_VIEWS_DIR       ?= $(PSR_ROOT)/build/views
PSR_VIEWS_LEF       ?= $(PSR_VIEWS_DIR)/psr.lef
PSR_VIEWS_LIB_SS    ?= $(PSR_VIEWS_DIR)/psr_ss.lib
PSR_VIEWS_LIB_FF    ?= $(PSR_VIEWS_DIR)/psr_ff.lib
PSR_VIEWS_CHECK_DIR ?= $(PSR_ROOT)/build/checks_views
PSR_VIEWS_BAD_DIR   ?= $(PSR_ROOT)/build/checks_views_bad

# The model is compared without derates, because write_timing_model sets
# them aside while it writes the arcs. What is left is the driver and load
# at each pin. The model holds one lumped capacitance per pin and scalar
# arcs written for an ideal edge (the views leave out the BUFx4 driving
# cell), while the block times the BUFx4 edge through each port's RC net,
# 29 ps at the clock ports at SS and up to 106 ps on the longest port net.
# On the run 11 layout this puts the model's outputs 8 to 16 ps ahead at SS
# and its inputs within 14 ps either way, so 20 ps covers it with 4 to spare.
PSR_VIEWS_TOLERANCE ?= 20

.PHONY: check-views-timing check-views-timing-bad check-views-pins check-views-pins-bad

# ----------------------------------------------------------------------------
# Liberty model against flat timing, SS and FF
# ----------------------------------------------------------------------------

# One openroad session per side and corner through the flow's run target,
# which puts the corner's library lists in the environment. Arguments: side,
# corner, table, flat table of the corner, model, folder.
PSR_VIEWS_TIMING_RUN = ( $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(PSR_ROOT)/flow/config.mk \
                       WORK_HOME=$(6)/orfs \
                       FLOW_VARIANT=views_timing \
                       NUM_CORES=4 \
                       PSR_VIEWS_SIDE=$(1) \
                       PSR_VIEWS_CORNER=$(2) \
                       PSR_VIEWS_TABLE=$(3) \
                       PSR_VIEWS_FLAT_TABLE=$(4) \
                       PSR_VIEWS_LIB=$(5) \
                       PSR_VIEWS_LEF=$(abspath $(PSR_VIEWS_LEF)) \
                       PSR_CHECK_ODB=$(abspath $(PSR_CHECK_ODB)) \
                       PSR_CHECK_SPEF=$(abspath $(PSR_CHECK_SPEF)) \
                       PSR_CHECK_SDC=$(abspath $(PSR_CHECK_SDC)) \
                       run RUN_SCRIPT=$(PSR_ROOT)/scripts/check_views_timing.tcl \
                       RUN_LOG_NAME_STEM=$(1)_$(2) > $(6)/$(1)_$(2).log 2>&1; \
                       status=$$?; grep '^check_views_timing:' $(6)/$(1)_$(2).log; exit $$status )

PSR_VIEWS_COMPARE = python3 $(PSR_ROOT)/scripts/compare_views_timing.py

# PSR_VIEWS_FLAT_FROM names a folder whose flat tables are taken instead of
# timing the block again, for the damaged copies below
PSR_VIEWS_FLAT_FROM ?=

check-views-timing:
	@folder=$(abspath $(PSR_VIEWS_CHECK_DIR)); \
	mkdir -p $$folder; \
	rm -f $$folder/*.tsv $$folder/views_timing.rpt; \
	status=0; \
	for corner in ss ff; do \
	  if [ $$corner = ss ]; then timer=slow; model=$(abspath $(PSR_VIEWS_LIB_SS)); \
	  else timer=fast; model=$(abspath $(PSR_VIEWS_LIB_FF)); fi; \
	  flat=$$folder/flat_$$corner.tsv; \
	  if [ -n "$(PSR_VIEWS_FLAT_FROM)" ]; then \
	    cp $(abspath $(PSR_VIEWS_FLAT_FROM))/flat_$$corner.tsv $$flat || status=1; \
	  else \
	    $(call PSR_VIEWS_TIMING_RUN,flat,$$timer,$$flat,-,-,$$folder) || status=1; \
	  fi; \
	  $(call PSR_VIEWS_TIMING_RUN,model,$$timer,$$folder/model_$$corner.tsv,$$flat,$$model,$$folder) || status=1; \
	done; \
	$(PSR_VIEWS_COMPARE) --tolerance $(PSR_VIEWS_TOLERANCE) \
	  --corner ss $$folder/flat_ss.tsv $$folder/model_ss.tsv \
	  --corner ff $$folder/flat_ff.tsv $$folder/model_ff.tsv > $$folder/views_timing.rpt || status=1; \
	cat $$folder/views_timing.rpt; \
	tail -n 1 $$folder/views_timing.rpt | grep -q '^views_timing: RESULT PASS' || status=1; \
	if [ $$status -ne 0 ]; then echo "check-views-timing: FAIL"; exit 1; fi; \
	echo "check-views-timing: PASS"

# Expected to fail on each of two damaged copies of the SS model: the setup
# arc of cp_desc_valid removed, and the clock-to-output arc of cp_desc_ready
# 5% slower. The flat block is timed once for both. A copy that passes, or
# fails elsewhere than at its damaged port, makes this target pass.
PSR_VIEWS_DAMAGE = removed:cp_desc_valid:setup_rising: scaled:cp_desc_ready:rising_edge:1.05

check-views-timing-bad:
	@rm -rf $(PSR_VIEWS_BAD_DIR)/timing
	@mkdir -p $(PSR_VIEWS_BAD_DIR)/timing
	@missed=0; first=""; \
	for damage in $(PSR_VIEWS_DAMAGE); do \
	  IFS=: read -r name pin arc factor <<< "$$damage"; \
	  folder=$(abspath $(PSR_VIEWS_BAD_DIR))/timing/$$name; \
	  mkdir -p $$folder; \
	  $(PSR_VIEWS_COMPARE) damage $(abspath $(PSR_VIEWS_LIB_SS)) $$folder/psr_ss.lib $$pin $$arc \
	    $${factor:+--scale $$factor} || { missed=1; continue; }; \
	  if $(MAKE) --no-print-directory -f $(PSR_ROOT)/scripts/checks_views.mk check-views-timing \
	    PSR_VIEWS_LIB_SS=$$folder/psr_ss.lib PSR_VIEWS_CHECK_DIR=$$folder PSR_VIEWS_FLAT_FROM=$$first; then \
	    echo "check-views-timing-bad: the $$name copy passed"; missed=1; \
	  elif grep -q "^views_timing: FAIL ss $$pin: " $$folder/views_timing.rpt; then \
	    echo "check-views-timing-bad: the $$name copy fails at $$pin as intended"; \
	  else \
	    echo "check-views-timing-bad: the $$name copy fails, but not at $$pin"; missed=1; \
	  fi; \
	  first=$${first:-$$folder}; \
	done; \
	if [ $$missed -ne 0 ]; then exit 0; fi; \
	exit 1

# ----------------------------------------------------------------------------
# Abstract pins against the database
# ----------------------------------------------------------------------------

PSR_VIEWS_OPENROAD = timeout 900 openroad -no_init -no_splash -threads 2 -exit

check-views-pins:
	@mkdir -p $(PSR_VIEWS_CHECK_DIR)
	@set -o pipefail; PSR_CHECK_ODB=$(abspath $(PSR_CHECK_ODB)) PSR_VIEWS_LEF=$(abspath $(PSR_VIEWS_LEF)) \
	  $(PSR_VIEWS_OPENROAD) $(PSR_ROOT)/scripts/check_views_pins.tcl 2>&1 | tee $(PSR_VIEWS_CHECK_DIR)/views_pins.log
	@grep -qx 'check_views_pins: PASS' $(PSR_VIEWS_CHECK_DIR)/views_pins.log

# Expected to fail: a copy of the abstract with cmdb_in[5] one track
# (0.216 um) to the east
check-views-pins-bad:
	rm -rf $(PSR_VIEWS_BAD_DIR)/pins
	mkdir -p $(PSR_VIEWS_BAD_DIR)/pins
	awk '/^  PIN cmdb_in\[5\]$$/ { moving = 1 } \
	     moving && $$1 == "RECT" { $$2 += 0.216; $$4 += 0.216; $$0 = "        " $$0 } \
	     /^  END cmdb_in\[5\]$$/ { moving = 0 } { print }' \
	  $(PSR_VIEWS_LEF) > $(PSR_VIEWS_BAD_DIR)/pins/psr.lef
	! cmp -s $(PSR_VIEWS_LEF) $(PSR_VIEWS_BAD_DIR)/pins/psr.lef
	$(MAKE) --no-print-directory -f $(PSR_ROOT)/scripts/checks_views.mk check-views-pins \
	  PSR_VIEWS_LEF=$(PSR_VIEWS_BAD_DIR)/pins/psr.lef PSR_VIEWS_CHECK_DIR=$(PSR_VIEWS_BAD_DIR)/pins
