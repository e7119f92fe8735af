# ============================================================================
# pdn.tcl - power grid from M1 rails to the M9 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 at 5.4 um must put a whole VDD and VSS pair over every SRAM, or the
# SRAM's M6 straps float; the narrowest is 8.36 um wide, so the offset is
# searched along the M7 track pitch, starting 2 um inside the core edge.
# An M7 pair must also stay clear of the bands' M5 pairs (every 5.4 um from
# 0.3 um), because the single M5 to M8 via stack cannot pass an M7 strap of
# the other net, and pdngen then fails on the unconnected M5 (PDN-0179).
# At 10.8 um the descriptor register files drew their current through one
# M7 pair, and their static drop read 3.3% to 3.6% of the supply.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set m7_pitch   5.4
set m7_pair    [expr {2 * 0.544 + 0.160}]
set m5_span    {0.14 0.712}
set m7_offset  ""
for {set step 0} {$step * 0.064 < $m7_pitch && $m7_offset eq ""} {incr step} {
  set candidate [expr {2.0 + $step * 0.064}]
  set fits 1
  set m7_low  [expr {fmod($candidate - 0.272, 5.4)}]
  set m7_high [expr {$m7_low + $m7_pair + 0.272}]
  foreach shift {0.0 5.4} {
    lassign $m5_span m5_low m5_high
    if {$m7_low < $m5_high + $shift && $m7_high > $m5_low + $shift} { set fits 0 }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set low  [expr {double([[$inst getBBox] xMin] - [[$block getCoreArea] xMin]) / $dbu}]
    set high [expr {double([[$inst getBBox] xMax] - [[$block getCoreArea] xMin]) / $dbu}]
    set first [expr {$candidate + ceil(($low - $candidate) / $m7_pitch) * $m7_pitch}]
    if {$first + $m7_pair > $high} { set fits 0 }
  }
  if {$fits} { set m7_offset $candidate }
}
puts "pdn: M7 offset $m7_offset um"
if {$m7_offset eq ""} {
  error "pdn: no M7 offset puts a strap pair over every SRAM"
}

# M5 in the bands, M7 over everything, then the M8 and M9 mesh. M8 is at
# 5.4 um as well, since the supply reaches the macro row over M8 and M7.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The bands have no M6 straps, which keeps their horizontal tracks for the
# long buses, so M5 climbs to M8 by a single via stack at each crossing
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1

add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default V8 arrays break the layout's wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# The SRAMs' supply pins are horizontal M4 bars. M5 crosses them every
# 2.7 um, and VDD and VSS M6 straps at 5.4 um carry the 74 mW of the row up
# to M7, because M5 alone drops too far. The halo stays inside the 2 um row
# cut-back, or the bands' M5 straps stop short of the first rail beside the
# row and leave it fed from its ends only.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo {1.5 1.5 1.5 1.5}

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.600
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.500

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart, and the deck wants 45
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
