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

# Scan outputs
# Stitching connects each scan_out port to its chain's last QN net, after
# buffer_ports has run, so the port would meet that net's functional loads
# with no buffer of its own (7 unbuffered scan outputs in sign-off of run
# 17's routed base). Only the port moves behind the buffer, and the
# functional loads stay on the flop's net.
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "post_global_place: [$bterm getName] is not connected" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "post_global_place: [$bterm getName] has no driver" }
  if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
    -buffer_name psr_scan_out_buffer_$buffered -net_name psr_scan_out_net_$buffered
  incr buffered
}
puts "post_global_place: $buffered scan outputs buffered"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Timing-driven placement adds buffers after the grid's global_connect
global_connect
