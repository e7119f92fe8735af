# ============================================================================
# floorplan.tcl - macro row, bank pairs and channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The row origin is a multiple of 2.16 um, so it lies on the 0.27 um row
# grid and puts the macros' M4 pins on the 0.048 um M4 tracks
set row_y      32.40
set channel    6.0
set site_width 0.054

# Bank pairs fill x = 4 to 323, descriptor SRAM pairs x = 324 to 370
set bank_span {4.0 323.0}
set rf_span   {324.0 370.0}

proc psr_snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc psr_index {name array} {
  if {![regexp "${array}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index]} {
    error "floorplan: no $array index in $name"
  }
  return $index
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set banks {}
set rfs   {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64     { lappend banks [list [psr_index [$inst getName] g_bank] $inst] }
    fakeregfile_128x64 { lappend rfs   [list [psr_index [$inst getName] g_rf]   $inst] }
  }
}
if {[llength $banks] != 16} {
  error "floorplan: found [llength $banks] state store banks, expected 16"
}
if {[llength $rfs] < 2 || [llength $rfs] % 2} {
  error "floorplan: found [llength $rfs] descriptor SRAMs, expected an even count"
}

# Pair k holds banks k and k + 8 (or SRAMs 2k and 2k + 1). The first faces
# east (MY) and the second west (R0), so their pins meet across the channel.
proc psr_place_pairs {members span pair_count} {
  upvar row_y row_y channel channel site_width site_width dbu dbu
  lassign $span low high
  set pair_pitch [expr {($high - $low) / $pair_count}]
  set channels {}

  foreach member $members {
    lassign $member pair side inst
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set margin [expr {($pair_pitch - 2 * $width - $channel) / 2}]
    if {$margin < 0} {
      error "floorplan: $pair_count pairs of [$master getName] do not fit between $low and $high um"
    }
    set west   [psr_snap [expr {$low + $pair * $pair_pitch + $margin}] $site_width]
    set x      [expr {$west + $side * ($width + $channel)}]
    set orient [expr {$side ? "R0" : "MY"}]

    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient
    $inst setPlacementStatus FIRM

    if {$side == 0} {
      lappend channels [list [expr {$west + $width}] $row_y [expr {$west + $width + $channel}] [expr {$row_y + $height}]]
    }
  }
  return $channels
}

set bank_members {}
foreach entry $banks {
  lassign $entry bank inst
  lappend bank_members [list [expr {$bank % 8}] [expr {$bank / 8}] $inst]
}
set rf_members {}
foreach entry $rfs {
  lassign $entry rf inst
  lappend rf_members [list [expr {$rf / 2}] [expr {$rf % 2}] $inst]
}

set channels [psr_place_pairs $bank_members $bank_span 8]
lappend channels {*}[psr_place_pairs $rf_members $rf_span [expr {[llength $rfs] / 2}]]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channels between facing pins carry only routing; tapcell.tcl drops the
# rows left in them
foreach channel_box $channels {
  create_blockage -region $channel_box
}
puts "floorplan: [llength $banks] banks, [llength $rfs] descriptor SRAMs, [llength $channels] channels"
