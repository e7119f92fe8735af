# ============================================================================
# scan.mk - scan shift simulation of the final database
# ============================================================================

PSR_SCAN_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PSR_SIGNED      ?= base_eco_touch
PSR_SCAN_ODB    ?= build/flow/results/asap7/psr/$(PSR_SIGNED)/6_final.odb
PSR_SCAN_CHAINS ?= $(subst /results/,/reports/,$(dir $(PSR_SCAN_ODB)))scan_chains.txt
PSR_SCAN_BUILD  ?= build/scan
PSR_SCAN_SIM     = $(PSR_SCAN_ROOT)/scripts/scan_shift_sim.sh $(PSR_SCAN_ODB) $(PSR_SCAN_CHAINS)

# Chain and position of the flop whose SI scan-sim-bad moves to another chain
PSR_SCAN_BREAK  ?= 3 400

.PHONY: scan-sim scan-sim-bad

scan-sim:
	$(PSR_SCAN_SIM) $(PSR_SCAN_BUILD)/sim

# This target fails by design, to show that scan-sim catches a broken chain
scan-sim-bad:
	$(PSR_SCAN_SIM) $(PSR_SCAN_BUILD)/sim_bad "$(PSR_SCAN_BREAK)"
