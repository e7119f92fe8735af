# ============================================================================
# checks_design.mk - reset X check, cell mix, utilization and pin sides
# ============================================================================

SHELL := /bin/bash

PSR_CHECK_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PSR_SIGNED          ?= base_eco_touch
PSR_CHECK_ODB       ?= $(PSR_CHECK_ROOT)/build/flow/results/asap7/psr/$(PSR_SIGNED)/6_final.odb
PSR_CHECK_OUT       ?= $(PSR_CHECK_ROOT)/build/checks
PSR_CHECK_LIMITS    ?= $(PSR_CHECK_ROOT)/signoff/psr.limits.toml
PSR_CHECK_SECONDS   ?= 900

# The die is fixed from 46% at RTL freeze, and the final design may fill
# it up to 70%. The lower edge catches a database with cells missing.
PSR_CHECK_UTIL_BAND ?= 40 70
PSR_CHECK_SLVT_MAX  ?= 32

PSR_CHECK_OPENROAD   = timeout $(PSR_CHECK_SECONDS) openroad -no_init -no_splash -threads 2 -exit
PSR_CHECK_CELLS_ENV  = PSR_CHECK_LIMITS=$(PSR_CHECK_LIMITS)

.PHONY: checks-design check-xprop check-cells check-pins
.PHONY: check-xprop-bad check-cells-bad check-pins-bad

checks-design: check-xprop check-cells check-pins

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each check must print its closing PASS line, so a tool that stops early
# fails even when its exit status is zero
check-xprop:
	mkdir -p $(PSR_CHECK_OUT)
	set -o pipefail; $(PSR_CHECK_ROOT)/scripts/check_xprop.sh $(PSR_CHECK_ROOT)/rtl $(PSR_CHECK_OUT)/xprop \
	  2>&1 | tee $(PSR_CHECK_OUT)/xprop.log
	grep -q '^check_xprop: PASS ' $(PSR_CHECK_OUT)/xprop.log

check-cells:
	mkdir -p $(PSR_CHECK_OUT)
	set -o pipefail; PSR_CHECK_ODB=$(PSR_CHECK_ODB) PSR_CHECK_UTIL_BAND="$(PSR_CHECK_UTIL_BAND)" \
	  PSR_CHECK_SLVT_MAX=$(PSR_CHECK_SLVT_MAX) $(PSR_CHECK_CELLS_ENV) \
	  $(PSR_CHECK_OPENROAD) $(PSR_CHECK_ROOT)/scripts/check_cells.tcl 2>&1 | tee $(PSR_CHECK_OUT)/cells.log
	grep -qx 'check_cells: PASS' $(PSR_CHECK_OUT)/cells.log

check-pins:
	mkdir -p $(PSR_CHECK_OUT)
	set -o pipefail; PSR_CHECK_ODB=$(PSR_CHECK_ODB) \
	  $(PSR_CHECK_OPENROAD) $(PSR_CHECK_ROOT)/scripts/check_pins.tcl 2>&1 | tee $(PSR_CHECK_OUT)/pins.log
	grep -qx 'check_pins: PASS' $(PSR_CHECK_OUT)/pins.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each of these targets must fail, and its log shows how.

# An RTL copy whose AW output register keeps no reset on its valid
PSR_XPROP_BAD = $(PSR_CHECK_OUT)/xprop-bad

check-xprop-bad:
	rm -rf $(PSR_XPROP_BAD)
	mkdir -p $(PSR_XPROP_BAD)
	cp -r $(PSR_CHECK_ROOT)/rtl $(PSR_XPROP_BAD)/rtl
	sed -i "/aw_head_valid_q  <= 1'b0;/d" $(PSR_XPROP_BAD)/rtl/psr_axi.sv
	! diff -q $(PSR_CHECK_ROOT)/rtl/psr_axi.sv $(PSR_XPROP_BAD)/rtl/psr_axi.sv > /dev/null
	set -o pipefail; $(PSR_CHECK_ROOT)/scripts/check_xprop.sh $(PSR_XPROP_BAD)/rtl $(PSR_XPROP_BAD)/sim \
	  2>&1 | tee $(PSR_CHECK_OUT)/xprop-bad.log

# Bands and limits that exclude the measured values
check-cells-bad:
	mkdir -p $(PSR_CHECK_OUT)
	set -o pipefail; PSR_CHECK_ODB=$(PSR_CHECK_ODB) PSR_CHECK_UTIL_BAND="10 20" PSR_CHECK_SLVT_MAX=1 \
	  PSR_CHECK_CELL_LIMIT=1000 $(PSR_CHECK_CELLS_ENV) \
	  $(PSR_CHECK_OPENROAD) $(PSR_CHECK_ROOT)/scripts/check_cells.tcl 2>&1 | tee $(PSR_CHECK_OUT)/cells-bad.log

# A copy of the database with one feedthrough output moved out of the middle
# third and one south port moved to the north edge
PSR_PINS_BAD = $(PSR_CHECK_OUT)/pins-bad

check-pins-bad:
	rm -rf $(PSR_PINS_BAD)
	mkdir -p $(PSR_PINS_BAD)
	printf '%s\n' \
	  'read_db $$::env(PSR_CHECK_ODB)' \
	  'set die [[ord::get_db_block] getDieArea]' \
	  'set dbu [[ord::get_db_block] getDbUnitsPerMicron]' \
	  'place_pin -pin_name {cmdb_out[5]} -layer M5 -location {20.0 0.0} -pin_size {0.024 0.3} -force_to_die_boundary' \
	  'place_pin -pin_name gd_rel_valid -layer M5 -location [list 300.0 [expr {double([$$die yMax]) / $$dbu}]] -pin_size {0.024 0.3} -force_to_die_boundary' \
	  'write_db $$::env(PSR_PINS_BAD_ODB)' > $(PSR_PINS_BAD)/move.tcl
	PSR_CHECK_ODB=$(PSR_CHECK_ODB) PSR_PINS_BAD_ODB=$(PSR_PINS_BAD)/moved.odb \
	  $(PSR_CHECK_OPENROAD) $(PSR_PINS_BAD)/move.tcl > $(PSR_PINS_BAD)/move.log 2>&1
	set -o pipefail; PSR_CHECK_ODB=$(PSR_PINS_BAD)/moved.odb \
	  $(PSR_CHECK_OPENROAD) $(PSR_CHECK_ROOT)/scripts/check_pins.tcl 2>&1 | tee $(PSR_CHECK_OUT)/pins-bad.log
