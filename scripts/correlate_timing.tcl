# ============================================================================
# correlate_timing.tcl - worst endpoint paths under one parasitics source
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source $::env(PSR_CORR_SOURCE)
set out    $::env(PSR_CORR_OUT)
set count  $::env(PSR_CORR_COUNT)
file mkdir $out

proc psr_need {path} {
  if {$path eq "" || ![file readable $path]} {
    puts "correlate: FAIL cannot read '$path'"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

psr_need $::env(PSR_CORR_ODB)
read_db $::env(PSR_CORR_ODB)

psr_need $::env(PSR_CORR_RC)
source $::env(PSR_CORR_RC)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

proc psr_parasitics {source out} {
  switch $source {
    global_route {
      if {![grt::have_routes]} {
        puts "correlate: FAIL no global routes in $::env(PSR_CORR_ODB)"
        exit 1
      }
      estimate_parasitics -global_routing -spef_file $out/estimate.spef
    }
    placement {
      estimate_parasitics -placement -spef_file $out/estimate.spef
    }
    spef {
      foreach corner [sta::scenes] {
        set spef $::env(PSR_CORR_SPEF_[string toupper $corner])
        psr_need $spef
        read_spef -corner $corner $spef
      }
    }
    default {
      puts "correlate: FAIL unknown parasitics source '$source'"
      exit 1
    }
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds from the timing as it stands, so the parasitics go in
# first. They are set again afterwards, because the timer keeps each net's
# reduced model from before the SDC's loads.
psr_parasitics $source $out

# Sign-off reads the SDC without the flow's scan_en exception, and times
# recovery, removal and inferred clock gating checks as well
unset -nocomplain ::env(PSR_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PSR_ROOT)/constraints/psr_func.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

psr_parasitics $source $out
set routes [expr {$source eq "spef" ? "-detailed_route" : "-global_route"}]

# The derates, uncertainties and port delays as the timer holds them, to be
# compared with sign-off's
set session [join [sta::scenes] _]
write_sdc -no_timestamp -digits 6 $out/effective_$session.sdc

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Each report holds the worst path to the worst endpoints of this run and to
# every endpoint of the reference list, so that runs can be joined by name
proc psr_endpoints {path_delay scene count} {
  set ends [find_timing_paths -path_delay $path_delay -scenes $scene \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set pins {}
  foreach end $ends {
    set pin [$end pin]
    if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
    if {[llength $pins] == $count} break
  }
  return $pins
}

proc psr_reference {file} {
  set pins {}
  if {$file eq ""} { return $pins }
  psr_need $file
  set stream [open $file]
  foreach name [split [string trim [read $stream]] \n] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts "correlate: FAIL reference endpoint $name not found"
      exit 1
    }
    lappend pins $pin
  }
  close $stream
  return $pins
}

set path_pins {}
set scenes [sta::scenes]
foreach {check path_delay scene} {setup max slow hold min fast} {
  if {$scene ni $scenes} continue
  set own  [psr_endpoints $path_delay $scene $count]
  set list [open $out/${check}_${scene}.endpoints w]
  foreach pin $own { puts $list [get_full_name $pin] }
  close $list

  set reference [psr_reference [string trim [env_var_or_empty PSR_CORR_REFERENCE_[string toupper $check]]]]
  set pins [lsort -unique [concat $own $reference]]
  report_checks -to $pins -path_delay $path_delay -scenes $scene \
    -group_path_count [llength $pins] -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew input_pin net} -digits 4 -no_line_splits \
    > $out/${check}_${scene}.rpt
  foreach end [find_timing_paths -to $pins -path_delay $path_delay -scenes $scene \
                 -group_path_count [llength $pins] -endpoint_path_count 1] {
    lappend path_pins {*}[[$end path] pins]
  }
  puts "correlate: $check at $scene, [llength $own] worst endpoints and [llength $reference] reference endpoints in ${check}_${scene}.rpt"
}

# Wire length per layer of every net on the reported paths, clock nets too
set nets [get_nets -quiet -of_objects [lsort -unique $path_pins]]
report_wire_length -net $nets $routes -verbose -file $out/wire_length_$session.csv
puts "correlate: wire length of [llength $nets] nets in wire_length_$session.csv"

foreach scene $scenes {
  puts [format "correlate: %s worst setup %.2f ps, worst hold %.2f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
