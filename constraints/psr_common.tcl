# ============================================================================
# psr_common.tcl - environment, port budgets and crossings for both modes
# ============================================================================
#
# The mode file sets psr_core_period, the clocks and the case analysis before
# it sources this. ASAP7 times are in ps and capacitances in fF.

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# write_timing_model counts the driving cell into every arc, so the views
# are written with psr_no_driving_cell set to leave it out
if {![info exists ::psr_no_driving_cell] || !$::psr_no_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Data transitions stay 20 ps under the library's 320 ps limit at every
# corner, for the top's own extraction and the block's drivers seen from
# its ports. Sign-off reads the same bar from [timing] max_slew_ns, and
# the flow's repair aims SLEW_MARGIN below it.
set_max_transition 300 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers once the tree
# is built, and from the clock port before that
source /opt/signoff/sdc.tcl

set core_arrival [at_mean_arrival clk]
set csr_arrival  [at_mean_arrival clk_csr]

proc psr_port_budget {arrival budget ports} {
  set inputs  [get_ports -quiet -filter "direction == input"  $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {![llength $inputs] && ![llength $outputs]} {
    error "psr_port_budget: no port matches $ports"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $budget $inputs
    set_input_delay {*}$arrival -min 0       $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $budget $outputs
    set_output_delay {*}$arrival -min 0       $outputs
  }
}

# North edge: command processor and feedthrough input
psr_port_budget $core_arrival 355 {cp_* cmdb_in*}

# South edge: read ports, descriptors, releases and feedthrough output
psr_port_budget $core_arrival 400 {gd_* cmdb_out*}

# East edge: AXI4 master
psr_port_budget $core_arrival 480 {m_axi_*}

# North edge: register port
psr_port_budget $csr_arrival 1600 {csr_*}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and rst_csr_n are asynchronous pins that feed only two-flop reset
# synchronizers and the test_mode bypass. Each has an input delay on its own
# clock so that check_setup sees it, but it is bounded by one core period
# instead of a port budget, and hold has no reference edge.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$csr_arrival  0 [get_ports rst_csr_n]
set_max_delay $psr_core_period -ignore_clock_latency -from [get_ports {rst_n rst_csr_n}]
set_false_path -hold -from [get_ports {rst_n rst_csr_n}]

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------

# clk and clk_csr are asynchronous. The request and acknowledge each cross
# through two synchronizing flops, and the address, write data and read data
# are held stable while the request is up, so they are sampled only after
# the synchronized request. One core period bounds every crossing wire so
# that the held bus settles before it is sampled; hold has no meaning here.
set_max_delay $psr_core_period -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk]
set_max_delay $psr_core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_csr]
