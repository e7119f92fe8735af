# ============================================================================
# post_global_place.tcl - scan chains, port buffers and supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(PSR_ROOT)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports leaves out inputs under case analysis (test_mode in the
# flow's SDC), and every port that switches in some mode needs a buffer
set block    [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk clk_csr}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name psr_input_buffer_$buffered -net_name psr_input_net_$buffered
  incr buffered
}
puts "post_global_place: $buffered more input ports buffered"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Timing-driven placement adds buffers after the grid's global_connect
global_connect
