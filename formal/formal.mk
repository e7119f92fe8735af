# ============================================================================
# formal.mk - mutant proofs and the pack unit's equivalence proof
# ============================================================================
#
# Outside CI. The proofs take up to 30 minutes each, four at a time.

SHELL := /bin/bash

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	mkdir -p build/formal
	set -o pipefail; formal/mutant_proofs.sh 2>&1 | tee build/formal/mutant-proofs.log

# Must fail: a mutant that the bench catches (u_csr.save_start_pulse stuck
# at 0) goes through the same miter, which must give a counterexample.
mutant-proofs-bad:
	mkdir -p build/formal
	set -o pipefail; formal/mutant_proofs.sh bad 2>&1 | tee build/formal/mutant-proofs-bad.log

# ----------------------------------------------------------------------------
# One-line faults outside the sign-off draw
# ----------------------------------------------------------------------------

.PHONY: fault-bench fault-bench-bad

# Each fault of formal/faults must fail its bench case (a few minutes)
fault-bench:
	mkdir -p build/faults
	set -o pipefail; formal/fault_bench.sh 2>&1 | tee build/faults/fault-bench.log

# Must fail: a patch that changes only a comment, on which the bench passes
fault-bench-bad:
	mkdir -p build/faults
	set -o pipefail; formal/fault_bench.sh bad 2>&1 | tee build/faults/fault-bench-bad.log

# ----------------------------------------------------------------------------
# Pack unit against its frozen RTL
# ----------------------------------------------------------------------------

# Release 1.0.1, the last commit before the entry select copies
PACK_FROZEN := d488d84

.PHONY: pack-equiv pack-equiv-bad pack-frozen

pack-frozen:
	mkdir -p build/formal/pack_frozen
	git show $(PACK_FROZEN):rtl/psr_pack.sv > build/formal/pack_frozen/psr_pack.sv

pack-equiv: pack-frozen
	cd formal && sby -f -d ../build/formal/pack_equiv pack_equiv.sby equal

# Must fail: the w_last copy of the entry select is held, so w_last stays on
# entry 0, and the miter must give a counterexample. Any other outcome, a
# proof or an error included, leaves the target passing.
pack-equiv-bad: pack-frozen
	mkdir -p build/formal/pack_broken
	sed 's/last_entry_select_q <= {last_entry_select_q.*;/last_entry_select_q <= last_entry_select_q;/' rtl/psr_pack.sv > build/formal/pack_broken/psr_pack.sv
	@if [[ $$(diff rtl/psr_pack.sv build/formal/pack_broken/psr_pack.sv | grep -c '^>') != 1 ]]; then \
	  echo "pack-equiv-bad: the broken copy does not differ in exactly one line"; \
	elif (cd formal && sby -f -d ../build/formal/pack_equiv_broken pack_equiv.sby broken); then \
	  echo "pack-equiv-bad: the miter proved the broken copy equal"; \
	elif [[ $$(cat build/formal/pack_equiv_broken/status 2>/dev/null) == FAIL* ]]; then \
	  echo "pack-equiv-bad: FAIL as expected, counterexample in build/formal/pack_equiv_broken/engine_0"; exit 1; \
	else \
	  echo "pack-equiv-bad: the miter gave no counterexample on the broken copy"; \
	fi
