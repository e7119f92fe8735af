# ============================================================================
# cell_breakdown.tcl - cell growth from synthesis to the final layout
# ============================================================================
#
# Run through 'make cell-breakdown' (scripts/cell_breakdown.mk). The ORFS
# 'run' step gives the platform's LEF files, which the netlist needs.

if {![info exists ::env(PSR_BREAKDOWN_REPORT)] || $::env(PSR_BREAKDOWN_REPORT) eq ""} {
  puts "cell_breakdown: RESULT FAIL PSR_BREAKDOWN_REPORT is not set"
  exit 1
}
set report [open $::env(PSR_BREAKDOWN_REPORT) w]

proc psr_line {text} {
  upvar #0 report report
  puts "cell_breakdown: $text"
  puts $report "cell_breakdown: $text"
}

proc psr_fail {text} {
  upvar #0 report report
  psr_line "RESULT FAIL $text"
  close $report
  exit 1
}

proc psr_group {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# Cells as check_cells.tcl counts them: standard cells with a Vt suffix,
# neither taps nor fillers and decaps
proc psr_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} { return macro }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} { return fill }
  if {$type eq "CORE_WELLTAP"} { return tap }
  if {[string match CORE* $type] && [regexp {_ASAP7_75t_(R|L|SL)$} $name]} { return cell }
  return unknown
}

# Areas stay in integer database units until they are printed, so that the
# sums are exact
proc psr_area {master} {
  return [expr {[$master getWidth] * [$master getHeight]}]
}

proc psr_um2 {area} {
  return [format "%.2f" [expr {$area / $::dbu_square}]]
}

# Function of a master, without size and Vt (AOI21xp5_ASAP7_75t_R is AOI21)
proc psr_function {master_name} {
  set function $master_name
  regexp {^([A-Z0-9]+?)x[0-9p]+} $master_name -> function
  return $function
}

proc psr_read {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  if {[$database getChip] eq "NULL" || [[$database getChip] getBlock] eq "NULL"} {
    psr_fail "no block in $path"
  }
  return $database
}

if {[catch {

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------

  foreach name {PSR_CHECK_ODB PSR_BREAKDOWN_NETLIST PSR_BREAKDOWN_STAGES PSR_BREAKDOWN_LAST_STAGE
                PSR_BREAKDOWN_REMAINDER PSR_BREAKDOWN_TABLE TECH_LEF SC_LEF DESIGN_NAME} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { psr_fail "$name is not set" }
  }
  set final_path      $::env(PSR_CHECK_ODB)
  set netlist_path    $::env(PSR_BREAKDOWN_NETLIST)
  set stages          $::env(PSR_BREAKDOWN_STAGES)
  set last_stage      $::env(PSR_BREAKDOWN_LAST_STAGE)
  set remainder_share $::env(PSR_BREAKDOWN_REMAINDER)
  set dropped         [expr {[info exists ::env(PSR_BREAKDOWN_DROP)] ? $::env(PSR_BREAKDOWN_DROP) : ""}]

  foreach path [list $final_path $netlist_path] {
    if {![file readable $path]} { psr_fail "cannot read $path" }
  }
  if {[llength $stages] % 2} { psr_fail "PSR_BREAKDOWN_STAGES '$stages' is not a list of stage and database pairs" }
  foreach {label path} $stages {
    if {![file readable $path]} { psr_fail "cannot read the $label database $path" }
  }
  if {![string is double -strict $remainder_share] || $remainder_share < 0} {
    psr_fail "PSR_BREAKDOWN_REMAINDER '$remainder_share' is not a share in percent"
  }

  # --------------------------------------------------------------------------
  # Classes
  # --------------------------------------------------------------------------

  # Every cell that the netlist does not hold must match one class by name,
  # master and connection. A cell that matches two is counted in both, so
  # the rows no longer add up to the total. Connections: clock (an input on
  # the clock network), data (no input on it), in_port (an input on a net
  # of an input port), out_port (an output on a net of an output port).
  set classes {
    {ties         {}                                                         {^TIE(HI|LO)x}       any
                  {Tie cells}                                                {TIEHI, TIELO}}
    {inputs       {^input\d+$}                                               {^BUF}               in_port
                  {Input port buffers}                                       {input*}}
    {port_hook    {^psr_input_buffer_\d+$}                                   {^BUF}               in_port
                  {Input port buffers of post_global_place.tcl}              {psr_input_buffer_*}}
    {outputs      {^output\d+$}                                              {^BUF}               out_port
                  {Output port buffers}                                      {output*}}
    {place        {^place\d+$}                                               {^(BUF|INV)}         data
                  {Timing-driven placement buffers}                          {place*}}
    {wire         {^(wire|max_length)\d+$}                                   {^(BUF|INV)}         data
                  {Wire length repair buffers}                               {wire*, max_length*}}
    {slew         {^load_slew\d+$}                                           {^(BUF|INV)}         data
                  {Slew and load repair buffers}                             {load_slew*}}
    {trunk        {^psr_clock_(root|spine_\d+_\d+|rib_\d+_\w+|gate_driver_\d+)$} {^BUF}           clock
                  {Clock trunk, ribs and gate drivers}                       {psr_clock_root, _spine_*, _rib_*, _gate_driver_*}}
    {cts          {^clkbuf_}                                                 {^(BUF|INV|CKINV)}   clock
                  {Clock tree buffers}                                       {clkbuf_*}}
    {cts_loads    {^clkload\d+$}                                             {^(BUF|INV|CKINV)}   clock
                  {Clock tree dummy loads}                                   {clkload*}}
    {pads         {^psr_clock_pad_\d+$}                                      {^BUF}               clock
                  {Clock branch pads}                                        {psr_clock_pad_*}}
    {clock_fixes  {^psr_clock_(leaf|gate_repeater|sram)_\d+$}                {^BUF}               clock
                  {Clock leaf copies, gate repeaters and SRAM clock buffers} {psr_clock_leaf_*, _gate_repeater_*, _sram_*}}
    {clock_splits {^psr_clock_(branch|half)_\d+$}                            {^BUF}               clock
                  {Clock branch copies and gated root halves}                {psr_clock_branch_*, _half_*}}
    {setup        {^(rebuffer|split)\d+$}                                    {^(BUF|INV)}         data
                  {Setup repair buffers}                                     {rebuffer*, split*}}
    {hold         {^hold\d+$}                                                {^(HB|BUF)}          data
                  {Hold buffers}                                             {hold*}}
    {eco_pads     {^psr_clock_pad_eco_\d+$}                                  {^BUF}               clock
                  {Clock pads on early port-register ribs}                   {psr_clock_pad_eco_*}}
    {scan_outputs {^psr_scan_out_buffer_(eco_)?\d+$}                              {^BUF}               out_port
                  {Scan output buffers}                                      {psr_scan_out_buffer_*}}
    {scan_enable  {^psr_scan_enable_\d+_\d+$}                               {^BUF}               data
                  {Scan enable tree of post_global_place.tcl}                {psr_scan_enable_*}}
    {eco_slew     {^psr_slew_buffer_\d+_\d+$}                                {^BUF}               data
                  {Slew split buffers on routed nets}                        {psr_slew_buffer_*}}
  }
  foreach key $dropped {
    set index [lsearch -index 0 $classes $key]
    if {$index < 0} { psr_fail "PSR_BREAKDOWN_DROP names no class $key" }
    set classes [lreplace $classes $index $index]
    psr_line "class $key left out (PSR_BREAKDOWN_DROP)"
  }

  # scan_replace.tcl swaps every DFFHQN for the SDFH of its size and Vt
  set swaps {{DFFHQN SDFH}}

  # --------------------------------------------------------------------------
  # Synthesized netlist
  # --------------------------------------------------------------------------

  suppress_message ORD 2011
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef $lef
  }
  read_verilog $netlist_path
  link_design $::env(DESIGN_NAME)
  set netlist [ord::get_db_block]
  set dbu [$netlist getDbUnitsPerMicron]
  set ::dbu_square [expr {double($dbu) * $dbu}]

  set synthesized [dict create]
  set netlist_count  0
  set netlist_area   0
  set netlist_macros 0
  foreach inst [$netlist getInsts] {
    set master [$inst getMaster]
    switch [psr_kind $master] {
      cell {
        dict set synthesized [$inst getName] [list [$master getName] [psr_area $master]]
        incr netlist_count
        incr netlist_area [psr_area $master]
      }
      macro { incr netlist_macros }
      default { psr_fail "netlist cell [$inst getName] ([$master getName]) is no standard cell or macro" }
    }
  }
  if {!$netlist_count} { psr_fail "no standard cells in $netlist_path" }
  psr_line "netlist $netlist_path: [psr_group [expr {$netlist_count + $netlist_macros}]] instances,\
            [psr_group $netlist_count] standard cells and $netlist_macros macros"

  # --------------------------------------------------------------------------
  # Final layout
  # --------------------------------------------------------------------------

  set final_db [psr_read $final_path]
  set block [[$final_db getChip] getBlock]
  if {[$block getDbUnitsPerMicron] != $dbu} { psr_fail "the final layout has another database unit than the netlist" }

  set cells {}
  set final_area 0
  set others [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [psr_kind $master]
    switch $kind {
      cell {
        lappend cells $inst
        incr final_area [psr_area $master]
      }
      unknown { psr_fail "[$inst getName] ([$master getName], [$master getType]) is of no known kind" }
      default {
        switch $kind {
          macro { set group Macros }
          tap   { set group [expr {[string match PHY_EDGE_ROW* [$inst getName]] ? "Endcaps (TAPCELL master)" : "Welltaps"}] }
          fill  { set group [expr {[string match DECAP* [$master getName]] ? "Decaps" : "Fillers"}] }
        }
        dict incr others "$kind,$group,count"
        if {![dict exists $others "$kind,$group,area"]} { dict set others "$kind,$group,area" 0 }
        dict set others "$kind,$group,area" [expr {[dict get $others "$kind,$group,area"] + [psr_area $master]}]
      }
    }
  }
  set final_count [llength $cells]
  if {!$final_count} { psr_fail "no standard cells in $final_path" }
  psr_line "final layout $final_path: [psr_group [llength [$block getInsts]]] instances, [psr_group $final_count] cells"

  # --------------------------------------------------------------------------
  # Clock network
  # --------------------------------------------------------------------------

  # Nets reached from the clock ports through buffers, inverters and the
  # clock pins of clock gates
  set clock_nets [dict create]
  set pending {}
  set clock_ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend clock_ports [$bterm getName]
    lappend pending $net
  }
  if {![llength $clock_ports]} { psr_fail "no input port on a clock net" }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets [$net getId]]} continue
    dict set clock_nets [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  psr_line "clock network: [psr_group [dict size $clock_nets]] nets from the ports [join $clock_ports {, }]"

  # --------------------------------------------------------------------------
  # Classification
  # --------------------------------------------------------------------------

  proc psr_connected {inst connection} {
    upvar #0 clock_nets clock_nets
    switch $connection {
      any { return 1 }
      clock - data {
        set on_clock 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getId]]} {
            set on_clock 1
          }
        }
        return [expr {$connection eq "clock" ? $on_clock : !$on_clock}]
      }
      in_port - out_port {
        # Hold and wire buffers can stand between the port and its buffer
        set direction [expr {$connection eq "in_port" ? "INPUT" : "OUTPUT"}]
        set nets {}
        foreach iterm [$inst getITerms] {
          if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
          set next {}
          foreach net $nets {
            foreach bterm [$net getBTerms] {
              if {[$bterm getIoType] eq $direction} { return 1 }
            }
            foreach iterm [$net getITerms] {
              if {$direction eq "INPUT" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
              set buffer [$iterm getInst]
              if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
              foreach pin [$buffer getITerms] {
                if {$direction eq "INPUT" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
                if {[$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
              }
            }
          }
          set nets $next
        }
        return 0
      }
    }
    error "unknown connection $connection"
  }

  set kept      [dict create]
  set resized   [dict create]
  set added     [dict create]
  set matches   [dict create]
  set remainder {}
  foreach inst $cells {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $synthesized $name]} {
      set before [lindex [dict get $synthesized $name] 0]
      set from [psr_function $before]
      set to   [psr_function $master]
      if {$from eq $to || [list $from $to] in $swaps} {
        dict set kept $name $inst
        if {$before ne $master} { dict set resized $name [expr {$from eq $to ? "resize" : "scan"}] }
        continue
      }
    }
    dict set added $name $inst
    set found {}
    set reason "no class"
    foreach class $classes {
      lassign $class key name_pattern master_pattern connection
      if {$name_pattern ne "" && ![regexp $name_pattern $name]} continue
      if {![regexp $master_pattern $master]} {
        if {$name_pattern ne ""} { set reason "named as $key, but of master $master" }
        continue
      }
      if {![psr_connected $inst $connection]} {
        set reason "named as $key, but without the $connection connection"
        continue
      }
      lappend found $key
    }
    if {[llength $found]} {
      dict set matches $name $found
    } else {
      lappend remainder [list $name $master $reason]
    }
  }

  # Buffers and inverters on the clock network against the clock classes
  set clock_keys [lmap class $classes { expr {[lindex $class 3] eq "clock" ? [lindex $class 0] : [continue]} }]
  set clock_buffers 0
  set clock_classed 0
  foreach inst $cells {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || ![psr_connected $inst clock]} continue
    incr clock_buffers
    set name [$inst getName]
    if {[dict exists $matches $name] && [llength [lmap key [dict get $matches $name] { expr {$key in $clock_keys ? $key : [continue]} }]]} {
      incr clock_classed
    }
  }
  psr_line "clock network: [psr_group $clock_buffers] buffers and inverters, [psr_group $clock_classed] of them in the clock classes"

  set removed {}
  dict for {name entry} $synthesized {
    if {![dict exists $kept $name]} { lappend removed $name }
  }

  # --------------------------------------------------------------------------
  # Stages
  # --------------------------------------------------------------------------

  # A cell's stage is the first stage database that holds its name, and a
  # resized cell's the first that holds its final master. A removed cell
  # goes with the first stage that no longer holds it.
  set first_seen   [dict create]
  set resize_stage [dict create]
  set last_seen    [dict create]
  set stage_index  0
  set stage_labels {}
  foreach {label path} $stages {
    lappend stage_labels $label
    set stage_db    [psr_read $path]
    set stage_block [[$stage_db getChip] getBlock]
    set stage_count 0
    foreach inst [$stage_block getInsts] {
      if {[psr_kind [$inst getMaster]] eq "cell"} { incr stage_count }
    }
    psr_line [format "stage %-16s %7s cells  %s" $label [psr_group $stage_count] $path]
    dict for {name inst} $added {
      if {![dict exists $first_seen $name] && [$stage_block findInst $name] ne "NULL"} {
        dict set first_seen $name $stage_index
      }
    }
    dict for {name kind} $resized {
      if {[dict exists $resize_stage $name]} continue
      set found [$stage_block findInst $name]
      if {$found ne "NULL" && [[$found getMaster] getName] eq [[[dict get $kept $name] getMaster] getName]} {
        dict set resize_stage $name $stage_index
      }
    }
    foreach name $removed {
      if {[$stage_block findInst $name] ne "NULL"} { dict set last_seen $name $stage_index }
    }
    odb::dbDatabase_destroy $stage_db
    incr stage_index
  }
  lappend stage_labels $last_stage
  psr_line [format "stage %-16s %7s cells  %s" $last_stage [psr_group $final_count] $final_path]

  # --------------------------------------------------------------------------
  # Rows
  # --------------------------------------------------------------------------

  # Each row: kind, names, stage, cells, area. From the netlist down to the
  # remainder, the rows add up to the final layout's cells and area.
  set rows [list [list "Synthesized netlist, macros aside" [file tail $netlist_path] synthesis $netlist_count $netlist_area]]

  proc psr_tally {table key count area} {
    upvar $table tally
    if {![dict exists $tally $key]} { dict set tally $key [list 0 0] }
    lassign [dict get $tally $key] old_count old_area
    dict set tally $key [list [expr {$old_count + $count}] [expr {$old_area + $area}]]
  }

  set tally [dict create]
  foreach name $removed {
    lassign [dict get $synthesized $name] master area
    set group [expr {[regexp {^(BUF|INV)} $master] ? "buffers and inverters" : ([regexp {^TIE} $master] ? "tie cells" : "cells")}]
    set stage [lindex $stage_labels [expr {[dict exists $last_seen $name] ? [dict get $last_seen $name] + 1 : 0}]]
    psr_tally tally [list $group $stage] -1 [expr {-$area}]
  }
  foreach group {"buffers and inverters" "tie cells" "cells"} {
    foreach stage $stage_labels {
      if {![dict exists $tally [list $group $stage]]} continue
      lassign [dict get $tally [list $group $stage]] count area
      lappend rows [list "Synthesized $group removed" {} $stage $count $area]
    }
  }

  set tally [dict create]
  set affected [dict create]
  dict for {name kind} $resized {
    set inst  [dict get $kept $name]
    set delta [expr {[psr_area [$inst getMaster]] - [lindex [dict get $synthesized $name] 1]}]
    set stage [lindex $stage_labels [expr {[dict exists $resize_stage $name] ? [dict get $resize_stage $name] : [llength $stage_labels] - 1}]]
    psr_tally tally [list $kind $stage] 0 $delta
    dict incr affected [list $kind $stage]
  }
  foreach kind {scan resize} text {"Scan flops swapped in" "Synthesized cells resized or Vt-swapped"} {
    foreach stage $stage_labels {
      if {![dict exists $tally [list $kind $stage]]} continue
      set count [psr_group [dict get $affected [list $kind $stage]]]
      lappend rows [list "$text ($count cells)" {} $stage 0 [lindex [dict get $tally [list $kind $stage]] 1]]
    }
  }

  set tally [dict create]
  dict for {name found} $matches {
    set inst  [dict get $added $name]
    set stage [lindex $stage_labels [expr {[dict exists $first_seen $name] ? [dict get $first_seen $name] : [llength $stage_labels] - 1}]]
    foreach key $found {
      psr_tally tally [list $key $stage] 1 [psr_area [$inst getMaster]]
    }
  }
  foreach class $classes {
    lassign $class key name_pattern master_pattern connection kind names
    foreach stage $stage_labels {
      if {![dict exists $tally [list $key $stage]]} continue
      lassign [dict get $tally [list $key $stage]] count area
      lappend rows [list $kind $names $stage $count $area]
    }
  }

  set remainder_area 0
  foreach entry $remainder {
    incr remainder_area [psr_area [[dict get $added [lindex $entry 0]] getMaster]]
  }
  lappend rows [list "Remainder, in no class" {} {} [llength $remainder] $remainder_area]

  # --------------------------------------------------------------------------
  # Checks
  # --------------------------------------------------------------------------

  set row_count 0
  set row_area  0
  foreach row $rows {
    incr row_count [lindex $row 3]
    incr row_area  [lindex $row 4]
  }
  set failures {}
  if {$row_count != $final_count || $row_area != $final_area} {
    lappend failures [format "the rows add up to %s cells and %s um2, the final layout holds %s cells and %s um2" \
      [psr_group $row_count] [psr_um2 $row_area] [psr_group $final_count] [psr_um2 $final_area]]
  }
  set overlaps [dict filter $matches script {name found} { expr {[llength $found] > 1} }]
  if {[dict size $overlaps]} {
    lappend failures "[dict size $overlaps] cells in more than one class, such as [lrange $overlaps 0 3]"
  }
  set remainder_limit [expr {int(floor($remainder_share / 100.0 * [dict size $added]))}]
  if {[llength $remainder] > $remainder_limit} {
    lappend failures [format "%s cells in no class, at most %s (%g%% of the %s cells added)" \
      [psr_group [llength $remainder]] [psr_group $remainder_limit] $remainder_share [psr_group [dict size $added]]]
  }

  # --------------------------------------------------------------------------
  # Report
  # --------------------------------------------------------------------------

  lappend rows [list "Final layout, taps, fill and macros aside" [file tail $final_path] {} $final_count $final_area]
  set headings {Kind Names Stage Cells "Area (um2)"}
  set widths [lmap heading $headings { string length $heading }]
  set cells_text {}
  foreach row $rows {
    lassign $row kind names stage count area
    set text [list $kind $names $stage [psr_group $count] [psr_um2 $area]]
    lappend cells_text $text
    set widths [lmap width $widths field $text { expr {max($width, [string length $field])} }]
  }

  set table [open $::env(PSR_BREAKDOWN_TABLE) w]
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $table [format "The %s standard cells of the synthesized netlist (macros aside) become %s cells in the\
final layout (taps, fill and macros aside), as the following table lists by kind and stage. An added cell\
goes with the first stage database that holds it, and a removed or resized cell with the stage that removed\
or resized it. The rows above the last add up to it, the areas before rounding." [psr_group $netlist_count] \
    [psr_group $final_count]]
  puts $table ""
  puts $table $rule
  puts $table [format "%-*s  %-*s  %-*s  %*s  %*s" {*}[concat {*}[lmap width $widths heading $headings { list $width $heading }]]]
  puts $table $rule
  foreach text $cells_text {
    puts $table [string trimright [format "%-*s  %-*s  %-*s  %*s  %*s" {*}[concat {*}[lmap width $widths field $text { list $width $field }]]]]
    psr_line [format "%-58s %-15s %8s %10s" {*}[lreplace $text 1 1]]
  }
  puts $table $rule
  puts $table ""

  puts $table "Taps, fill and macros are not counted above:"
  puts $table ""
  set other_rows {}
  foreach kind {tap fill macro} {
    dict for {key value} $others {
      lassign [split $key ,] other_kind group field
      if {$other_kind ne $kind || $field ne "count"} continue
      lappend other_rows [list $group [psr_group $value] [psr_um2 [dict get $others "$kind,$group,area"]]]
    }
  }
  set other_widths {4 5 10}
  foreach row $other_rows {
    set other_widths [lmap width $other_widths field $row { expr {max($width, [string length $field])} }]
  }
  set other_rule [join [lmap width $other_widths { string repeat = $width }] "  "]
  puts $table $other_rule
  puts $table [format "%-*s  %*s  %*s" [lindex $other_widths 0] Kind [lindex $other_widths 1] Cells [lindex $other_widths 2] "Area (um2)"]
  puts $table $other_rule
  foreach row $other_rows {
    puts $table [format "%-*s  %*s  %*s" [lindex $other_widths 0] [lindex $row 0] [lindex $other_widths 1] [lindex $row 1] \
      [lindex $other_widths 2] [lindex $row 2]]
    psr_line [format "not counted: %-24s %8s %10s" {*}$row]
  }
  puts $table $other_rule
  close $table

  foreach entry [lrange $remainder 0 9] {
    psr_line "in no class: [lindex $entry 0] ([lindex $entry 1]), [lindex $entry 2]"
  }
  psr_line [format "sum: %s + %s = %s cells, %s um2 of the final layout's %s um2" [psr_group $netlist_count] \
    [psr_group [expr {$row_count - $netlist_count}]] [psr_group $row_count] [psr_um2 $row_area] [psr_um2 $final_area]]
  psr_line [format "remainder: %s cells, at most %s (%g%% of the %s cells added)" [psr_group [llength $remainder]] \
    [psr_group $remainder_limit] $remainder_share [psr_group [dict size $added]]]
  psr_line "table: $::env(PSR_BREAKDOWN_TABLE)"

  foreach failure $failures {
    psr_line "FAIL $failure"
  }
  if {[llength $failures]} { psr_fail "[llength $failures] checks" }

} message]} {
  psr_fail "error: $message"
}

psr_line "RESULT PASS"
close $report
