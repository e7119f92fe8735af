# ============================================================================
# layer_rc.tcl - platform layer RC with M8 and M9 added
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021); these are the extraction rules' values. Signals never
# reach them, so they get no capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# and above at about 19
set_wire_rc -clock -layer M5
