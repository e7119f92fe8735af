# ============================================================================
# Makefile - PSR build, test, flow and sign-off targets
# ============================================================================

SHELL        := /bin/bash
JOBS         ?= 8
SIGNOFF      ?= signoff
CONFIG       := signoff/psr.toml

.PHONY: all test ci mutants coverage early signoff clean help

all: test

help:
	@echo "make test      bench through signoff (lock, design, bench, mutants)"
	@echo "make ci        what CI runs: test, flow to global placement, early checks"
	@echo "make early     SDC and taps on the placed database"
	@echo "make model     protocol models (rumur, outside CI)"
	@echo "make mutant-proofs  proofs for the surviving mutants (outside CI)"
	@echo "make place     flow through detailed placement"
	@echo "make final     flow through fill and GDS"
	@echo "make eco       repair on the routed block, then fill and GDS again"
	@echo "make views     hand-off views of the final layout"
	@echo "make clock-insertion  clock insertion delays of the final layout"
	@echo "make cell-breakdown   cell growth from synthesis to the final layout"
	@echo "make checks    the project's own checks against signoff/pending"
	@echo "make signoff   full rebuild, sign-off and the own checks"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

test:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

include model/model.mk

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

include formal/formal.mk

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

include flow/views.mk

include scripts/integration.mk

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include scripts/scan.mk
include scripts/checks_design.mk
include scripts/checks_timing.mk
include scripts/cell_breakdown.mk
include scripts/checks_views.mk

.PHONY: checks power-sources

checks:
	scripts/own_checks.sh

# Feed points for signoff/psr.toml, from the floorplan's grid
power-sources:
	PSR_POWER_ODB=build/flow/results/asap7/psr/base/2_floorplan.odb PSR_POWER_OUT=build/power_sources.toml \
	  openroad -no_init -exit scripts/power_sources.tcl
	@echo "power-sources: build/power_sources.toml"

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------

# The early check judges the SDC and taps on the database that flow-ci placed
early:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early build/flow/results/asap7/psr/base/3_3_place_gp.odb --out build/signoff/early

ci: test flow-ci
	$(MAKE) --no-print-directory early

# The whole rebuild to GDS, the ECO on the routed block and its touch-up
# round, the views of the result, the sign-off run and the own checks.
# Both verdicts are printed before the exit status is decided.
PSR_SIGNED    ?= base_eco_touch
SIGNOFF_OUT   ?= build/signoff/psr
SIGNOFF_FLAGS ?=
export PSR_SIGNED

signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-touch
	$(MAKE) --no-print-directory views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(PSR_SIGNED) -j $(JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	scripts/own_checks.sh || status=1; \
	exit $$status

PYTHON_EXE ?= python3

# Placement picture of the signed layout by unit (runs/psr_final.png)
.PHONY: picture

picture:
	mkdir -p build/picture
	PSR_PICTURE_ODB=build/flow/results/asap7/psr/$(PSR_SIGNED)/6_final.odb PSR_PICTURE_BOXES=build/picture/final_boxes.txt \
	  openroad -no_init -exit scripts/layout_picture.tcl > build/picture/final_boxes.log
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/final_boxes.txt build/picture/psr_final.png 1200

# Further DRC draws on the signed layout, each in its own folder, and the
# windows that the draws and the sign-off run covered together
DRC_SEEDS ?= 1 2 3 4 5 6 7 8
DIE_SIZE  := 423.36 105.84

.PHONY: drc-seeds drc-windows drc-windows-bad

drc-seeds:
	status=0; \
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run $(CONFIG) -D variant=$(PSR_SIGNED) -j 4 --only drc --seed $$seed --out build/signoff/drc_seed$$seed || status=1; \
	done; \
	exit $$status
	$(MAKE) --no-print-directory drc-windows

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DIE_SIZE) $(SIGNOFF_OUT)/drc $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed)/drc)

drc-windows-bad:
	rm -rf build/drc_windows_bad
	mkdir -p build/drc_windows_bad
	$(PYTHON_EXE) scripts/drc_windows.py $(DIE_SIZE) build/drc_windows_bad

clean:
	rm -rf build/*
