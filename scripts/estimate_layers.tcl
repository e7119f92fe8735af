# ============================================================================
# estimate_layers.tcl - global route estimate, one layer at a time
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set out $::env(PSR_LAYERS_OUT)
file mkdir $out

if {![file readable $::env(PSR_LAYERS_ODB)]} {
  puts "estimate_layers: FAIL cannot read '$::env(PSR_LAYERS_ODB)'"
  exit 1
}
read_db $::env(PSR_LAYERS_ODB)
if {![grt::have_routes]} {
  puts "estimate_layers: FAIL no global routes in $::env(PSR_LAYERS_ODB)"
  exit 1
}

set layers {M1 M2 M3 M4 M5 M6 M7}
set cuts   {V1 V2 V3 V4 V5 V6 V7}

# Kit cut resistances, kohm, as sign-off sets them before it extracts
set kit_cuts {V1 1.72e-2 V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.2e-3 V7 8.2e-3}

# Unit resistance (1 kohm/um) and capacitance (1 fF/um) on one layer and a
# negligible value elsewhere, so that each net's SPEF reads its length on
# that layer in ohm and fF. The last pass puts the kit's cut resistances
# alone on the vias.
proc psr_unit {selected cut_values} {
  foreach layer $::layers {
    set value [expr {$layer eq $selected ? 1.0 : 1e-9}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach cut $::cuts {
    set_layer_rc -via $cut -resistance [expr {[dict exists $cut_values $cut] ? [dict get $cut_values $cut] : 1e-9}]
  }
}

foreach layer $layers {
  psr_unit $layer {}
  estimate_parasitics -global_routing -spef_file $out/$layer.spef
  puts "estimate_layers: $layer written"
}
psr_unit none $kit_cuts
estimate_parasitics -global_routing -spef_file $out/vias.spef
puts "estimate_layers: vias written"
