# ============================================================================
# canonicalize.tcl - register arrays to flip-flops before synthesis
# ============================================================================

# Register arrays become flip-flops here, one word per element. Left to the
# synthesis script, memory sharing widens them first (the tracker's eight
# counts became one 64-bit word), and the flip-flops then lose the element
# names that the RTL comparison pairs them by.
yosys proc
memory_collect
memory_map
opt_clean
