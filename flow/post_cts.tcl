# ============================================================================
# post_cts.tcl - tree shaping, branch balance, port skew, then repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Clock arrival at a pin in one corner, midway between early and late, in ps
proc psr_arrival {iterm corner} {
  set pin    [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk } [$path tag] -> found] && $found eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "post_cts: no clk arrival at [[$iterm getInst] getName] in corner $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc psr_mean_arrival {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [psr_arrival $iterm $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# The input pin of a buffer
proc psr_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return "NULL"
}

proc psr_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# Register clock pins below a net, through tree buffers and clock gates
proc psr_branch_sinks {net} {
  set sinks {}
  set nets  [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [psr_output_net $inst]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# A branch is a rib buffer or a gate driver with every register below it.
# Each is measured alone, so that a late branch can move up the trunk and an
# early one can be delayed at its root by a chain of pad buffers.
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^psr_clock_(root|spine_\d+_\d+)_net$} [$net getName]]} {
    lappend trunk_nets $net
  }
}
if {![llength $trunk_nets]} {
  error "post_cts: no trunk nets, so pre_cts.tcl has not built the trunk"
}

# The root of every branch, found from the trunk through its pads
proc psr_branches {trunk_nets} {
  set branches {}
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      while {[string match psr_clock_pad_* [$inst getName]]} {
        foreach load [[psr_output_net $inst] getITerms] {
          if {[$load isInputSignal]} { set inst [$load getInst] }
        }
      }
      if {[regexp {^psr_clock_(rib|gate_driver)_} [$inst getName]]} {
        lappend branches $inst
      }
    }
  }
  return $branches
}

proc psr_pads {inst} {
  set pads {}
  set driver [[[psr_input $inst] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match psr_clock_pad_* [[$driver getInst] getName]]} {
    lappend pads [$driver getInst]
    set driver [[[psr_input [$driver getInst]] getNet] getFirstOutput]
  }
  return $pads
}

proc psr_measure_branches {branches} {
  # A full timing update brings every arrival up to date
  worst_slack -max
  set table {}
  foreach inst $branches {
    set sinks [psr_branch_sinks [psr_output_net $inst]]
    if {![llength $sinks]} continue
    dict set table $inst [list [psr_mean_arrival $sinks slow] [psr_mean_arrival $sinks fast] [llength $sinks]]
  }
  return $table
}

proc psr_spread {table} {
  set slow {}
  set fast {}
  dict for {inst entry} $table {
    lappend slow [lindex $entry 0]
    lappend fast [lindex $entry 1]
  }
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
               [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

proc psr_report_spread {title table} {
  lassign [psr_spread $table] slow_min slow_max fast_min fast_max
  puts [format "post_cts: %-24s branch means slow %6.1f to %6.1f ps, fast %6.1f to %6.1f ps, %d branches" \
    $title $slow_min $slow_max $fast_min $fast_max [dict size $table]]
}

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

set macro_south 1e9
set macro_north 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_south [expr {min($macro_south, [[$inst getBBox] yMin] / double($dbu))}]
  set macro_north [expr {max($macro_north, [[$inst getBBox] yMax] / double($dbu))}]
}
set ::psr_row_middle [expr {($macro_south + $macro_north) / 2}]

# ----------------------------------------------------------------------------
# Wide nets split
# ----------------------------------------------------------------------------

# The loads of a builder net are cut into groups by band, north or south of
# the macro row, and then along x wherever a group would span more than
# span. The driver keeps the first group, and each further group gets a copy
# of the driver on the same input net, so every sink keeps its number of
# stages. Dummy loads go with their group.
set ::psr_split_serial 0

proc psr_split {net span prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
  }

  set groups {}
  foreach band {south north} {
    set group {}
    foreach load [lsort -real -index 0 $loads] {
      if {($band eq "north") != ([lindex $load 1] > $::psr_row_middle)} continue
      if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > $span} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    if {[llength $group]} { lappend groups $group }
  }
  if {[llength $groups] < 2} { return 0 }

  set driver [[$net getFirstOutput] getInst]
  set input  [[psr_input $driver] getNet]
  set master [$driver getMaster]
  set first  1
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    if {$first} {
      $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      set first 0
      continue
    }
    set name [format "psr_clock_%s_%d" $prefix [incr ::psr_split_serial]]
    set copy [odb::dbInst_create $block $master $name]
    set leg  [odb::dbNet_create $block ${name}_net]
    $leg setSigType CLOCK
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]}  { $iterm connect $input }
      if {[$iterm isOutputSignal]} { $iterm connect $leg }
    }
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $leg
    }
  }
  return [expr {[llength $groups] - 1}]
}

# Loads of a net, by kind: register (with dummy loads), buffer, or other
proc psr_load_kind {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      dict set kinds register 1
    } elseif {[regexp {^BUF} $master]} {
      dict set kinds buffer 1
    } else {
      dict set kinds other 1
    }
  }
  return [expr {[dict size $kinds] == 1 ? [lindex [dict keys $kinds] 0] : "other"}]
}

# Leaves
# The builder gives a small gated net no leaf clusters and stops its tree
# at 15 sinks a leaf, however far apart they are. One leaf of u_seq's gated
# clock had 11 registers over 73 um on a BUFx12 and 126 ps of slew at TT.
# The band cut is needed because a store bank's write data registers sit on
# both sides of the row. In run 13 one leaf drove 3 of them 48 um across it,
# and their clock pins read 59.1 ps at TT against the limit of 60 ps.
set leaf_span 30.0
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  if {[psr_load_kind $net] ne "register"} continue
  incr split [psr_split $net $leaf_span leaf]
}
estimate_parasitics -placement
puts "post_cts: $split leaf buffers added to split wide leaves"

# Branch nets
# In the pack trees the builder stops at 2 levels for about 50 clusters, so
# one BUFx16f drives up to 21 leaf buffers over 115 um. In run 13 their
# inputs read up to 108 ps of slew at SS with the placement estimate and
# 160 ps at TT after routing, and at global routing the pack registers went
# from the earliest of the block to the latest, 76 ps after the mean at SS.
# These nets are cut at branch_span, level by level towards the root, where
# the copy's input net is driven by a buffer.
# A clock gate's output is never loaded with a copy, because an ICGx1 is
# too weak for a long wire.
set branch_span 40.0
set split 0
for {set pass 0} {$pass < 3} {incr pass} {
  set added 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf_|psr_clock_branch_)} [[$driver getInst] getName]]} continue
    if {[psr_load_kind $net] ne "buffer"} continue
    set input [[psr_input [$driver getInst]] getNet]
    set above [$input getFirstOutput]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
    incr added [psr_split $net $branch_span branch]
  }
  incr split $added
  if {!$added} break
}
estimate_parasitics -placement
puts "post_cts: $split branch buffers added to split wide branch nets"

# Gated roots
# The cuts above stop at a clock gate, so a gated tree over most of a band
# keeps one long root net. The root of u_seq's command clock drove 5 buffers
# over 152 um, and in run 13 the last of them read 271 ps of slew at global
# routing, where u_seq.beat_last arrived 90 ps after the mean and missed
# hold by 24 ps at FF. A root net wider than root_span gets one level more:
# its loads are cut in two, by band or else at their middle along x, and
# each half is driven by a new buffer at its centre. Every sink of the gated
# tree gains the same stage, and the branch balance below absorbs it.
set root_span 80.0
set halves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_0_* [[$driver getInst] getName]]} continue
  set above [[[psr_input [$driver getInst]] getNet] getFirstOutput]
  if {$above eq "NULL" || ![string match ICG* [[[$above getInst] getMaster] getName]]} continue

  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
  }
  if {[llength $loads] < 2} continue
  set xs [lmap load $loads { lindex $load 0 }]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $root_span} continue

  set south [lmap load $loads { expr {[lindex $load 1] <= $::psr_row_middle ? $load : [continue]} }]
  set north [lmap load $loads { expr {[lindex $load 1] > $::psr_row_middle ? $load : [continue]} }]
  if {![llength $south] || ![llength $north]} {
    set sorted [lsort -real -index 0 $loads]
    set middle [expr {[llength $sorted] / 2}]
    set south  [lrange $sorted 0 [expr {$middle - 1}]]
    set north  [lrange $sorted $middle end]
  }
  set master [[$driver getInst] getMaster]
  foreach half [list $south $north] {
    set x    [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 0}]] / [llength $half]}]
    set y    [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / [llength $half]}]
    set name psr_clock_half_[incr halves]
    set buffer [odb::dbInst_create $block $master $name]
    set leg    [odb::dbNet_create $block ${name}_net]
    $leg setSigType CLOCK
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach load $half {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $leg
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]}  { $iterm connect $net }
      if {[$iterm isOutputSignal]} { $iterm connect $leg }
    }
  }
}
estimate_parasitics -placement
puts "post_cts: $halves buffers added below wide gated roots"

# ----------------------------------------------------------------------------
# Repeaters to the clock gates
# ----------------------------------------------------------------------------

# The wire from a gate driver on the spine to its gate runs up to 130 um,
# which left 85 ps of slew at the gate's clock pin on one BUFx6f. Repeaters
# split it into legs of at most 40 um along the spine and then down the
# gate's column. A repeater that would fall on the macro row stands at its
# nearer edge instead, so the leg across the row is the longest.
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set repeater_leg    40.0
set ::psr_repeater_serial 0

# A buffer after the driver of net, which takes over all of net's loads
proc psr_buffer_after {net master name x y} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set loads  [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]}  { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  return $buffer
}

proc psr_remove_repeaters {driver} {
  set net [psr_output_net $driver]
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![string match psr_clock_gate_repeater_* [[[lindex $loads 0] getInst] getName]]} break
    set repeater [[lindex $loads 0] getInst]
    set output   [psr_output_net $repeater]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
}

proc psr_repeat_gate {driver master leg south north} {
  psr_remove_repeaters $driver
  set net   [psr_output_net $driver]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} {
    error "post_cts: [$driver getName] drives [llength $loads] pins, not one clock gate"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[lindex $loads 0] getAvgXY] found gate_x gate_y
  lassign [[psr_input $driver] getAvgXY] found driver_x driver_y
  foreach name {gate_x gate_y driver_x driver_y} { set $name [expr {[set $name] / double($dbu)}] }

  set across [expr {abs($gate_x - $driver_x)}]
  set down   [expr {abs($gate_y - $driver_y)}]
  set count  [expr {int(ceil(($across + $down) / $leg)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {($across + $down) * $index / ($count + 1)}]
    if {$along <= $across} {
      set x [expr {$driver_x + ($gate_x > $driver_x ? $along : -$along)}]
      set y $driver_y
    } else {
      set x $gate_x
      set y [expr {$driver_y + ($gate_y > $driver_y ? 1 : -1) * ($along - $across)}]
    }
    if {$y > $south && $y < $north} {
      set y [expr {$y - $south < $north - $y ? $south - 1.0 : $north + 1.0}]
    }
    set repeater [psr_buffer_after $net $master psr_clock_gate_repeater_[incr ::psr_repeater_serial] $x $y]
    set net [psr_output_net $repeater]
  }
  return $count
}

set repeaters 0
foreach inst [$block getInsts] {
  if {[string match psr_clock_gate_driver_* [$inst getName]]} {
    incr repeaters [psr_repeat_gate $inst $repeater_master $repeater_leg $macro_south $macro_north]
  }
}
estimate_parasitics -placement
puts "post_cts: $repeaters repeaters to the clock gates"

# ----------------------------------------------------------------------------
# Late clock gates up the trunk
# ----------------------------------------------------------------------------

# Ribs stay on their taps and set the reference. A gate driver whose
# registers arrive later than the latest rib by more than the tolerance
# moves to the parent of its trunk net, stands beside that net's driver and
# gets its repeaters again.
set tolerance 10.0

for {set pass 0} {$pass < 4} {incr pass} {
  set table [psr_measure_branches [psr_branches $trunk_nets]]
  psr_report_spread "move pass $pass" $table
  set reference 0.0
  dict for {inst entry} $table {
    if {[string match psr_clock_rib_* [$inst getName]]} {
      set reference [expr {max($reference, [lindex $entry 0])}]
    }
  }
  set moved 0
  dict for {inst entry} $table {
    if {![string match psr_clock_gate_driver_* [$inst getName]]} continue
    if {[lindex $entry 0] <= $reference + $tolerance} continue
    set input  [psr_input $inst]
    set tap    [[[$input getNet] getFirstOutput] getInst]
    set parent [[psr_input $tap] getNet]
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL"} continue
    $input disconnect
    $input connect $parent
    $inst setLocation {*}[[$driver getInst] getLocation]
    psr_repeat_gate $inst $repeater_master $repeater_leg $macro_south $macro_north
    incr moved
  }
  puts [format "post_cts: move pass %d, latest rib %.1f ps, %d gate drivers moved up" $pass $reference $moved]
  if {!$moved} break
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Early branches padded
# ----------------------------------------------------------------------------

# Each branch gets the number of pads that brings it closest to the latest
# branch at both corners at once. Wire delay does not scale with the corner
# while cell delay does, so a single corner would leave the other apart.
# Later rounds correct the count towards the same targets with pad delays
# measured in the round before.
#
# The ribs of input port registers aim at input_lead ahead of the
# register-weighted mean of the other branches, which the reference
# register of the port budgets follows, to save hold buffers at FF. A plain
# rib gains less delay from FF to SS than a gated branch, so a rib that
# leads at FF leads further at SS. Its SS arrival is held within
# input_bound of the mean, because without the bound the AXI read data
# registers lay 28 ps early at SS against the 30 ps allowed. Routing moved
# them 12 ps further (32.2 ps in run 08), so the bound keeps 15 ps spare.
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set input_lead  10.0
set input_bound 15.0
set pad_slow   20.0
set pad_fast   12.0
set ::psr_pad_serial 0

proc psr_add_pad {inst master name} {
  set block  [ord::get_db_block]
  set input  [psr_input $inst]
  set net    [$input getNet]
  set pad    [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  foreach iterm [$pad getITerms] {
    if {[$iterm isInputSignal]}  { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  $input disconnect
  $input connect $output
}

proc psr_remove_pad {inst} {
  set pad    [lindex [psr_pads $inst] 0]
  set input  [psr_input $inst]
  set output [$input getNet]
  set net    [[psr_input $pad] getNet]
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

for {set round 0} {$round < 3} {incr round} {
  set table [psr_measure_branches [psr_branches $trunk_nets]]
  psr_report_spread "pad round $round" $table
  if {$round == 0} {
    set slow_target 0.0
    set fast_target 0.0
    dict for {inst entry} $table {
      set lead [expr {[string match *_input [$inst getName]] ? $input_lead : 0.0}]
      set slow_target [expr {max($slow_target, [lindex $entry 0] + $lead)}]
      set fast_target [expr {max($fast_target, [lindex $entry 1] + $lead)}]
    }
  }

  # Pad delays from the branches padded in the round before
  if {$round > 0} {
    set slow_sum  0.0
    set fast_sum  0.0
    set pad_total 0
    dict for {inst entry} $table {
      set added [expr {[llength [psr_pads $inst]] - [dict get $padded $inst count]}]
      if {$added <= 0} continue
      set slow_sum  [expr {$slow_sum + [lindex $entry 0] - [dict get $padded $inst slow]}]
      set fast_sum  [expr {$fast_sum + [lindex $entry 1] - [dict get $padded $inst fast]}]
      incr pad_total $added
    }
    if {$pad_total} {
      set pad_slow [expr {$slow_sum / $pad_total}]
      set pad_fast [expr {$fast_sum / $pad_total}]
    }
  }

  # Register-weighted means of the other branches, which the input ribs
  # follow from the second round on
  set weight 0
  set slow_mean 0.0
  set fast_mean 0.0
  dict for {inst entry} $table {
    if {[string match *_input [$inst getName]]} continue
    lassign $entry slow fast count
    set slow_mean [expr {$slow_mean + $slow * $count}]
    set fast_mean [expr {$fast_mean + $fast * $count}]
    incr weight $count
  }
  set slow_mean [expr {$slow_mean / $weight}]
  set fast_mean [expr {$fast_mean / $weight}]

  set padded  {}
  set changes 0
  dict for {inst entry} $table {
    lassign $entry slow fast
    set slow_goal $slow_target
    set fast_goal $fast_target
    if {[string match *_input [$inst getName]]} {
      set slow_goal [expr {($round ? $slow_mean : $slow_target) - $input_lead}]
      set fast_goal [expr {($round ? $fast_mean : $fast_target) - $input_lead}]
    }
    set present [llength [psr_pads $inst]]
    dict set padded $inst [dict create count $present slow $slow fast $fast]
    set best     0
    set best_err 1e9
    for {set change [expr {-$present}]} {$change <= 20} {incr change} {
      set error [expr {max(abs($slow + $change * $pad_slow - $slow_goal), abs($fast + $change * $pad_fast - $fast_goal))}]
      if {[string match *_input [$inst getName]] && $round} {
        set error [expr {abs($slow + $change * $pad_slow - $slow_mean) > $input_bound ? 1e6 + $error : \
                           abs($fast + $change * $pad_fast - $fast_goal)}]
      }
      if {$error < $best_err - 0.5} {
        set best     $change
        set best_err $error
      }
    }
    for {set index 0} {$index < $best} {incr index} {
      psr_add_pad $inst $pad_master psr_clock_pad_[incr ::psr_pad_serial]
    }
    for {set index 0} {$index > $best} {incr index -1} {
      psr_remove_pad $inst
    }
    incr changes [expr {abs($best)}]
  }
  puts [format "post_cts: pad round %d, pads of %.1f and %.1f ps, %d pads added or removed, register means %.1f and %.1f ps" \
    $round $pad_slow $pad_fast $changes $slow_mean $fast_mean]
  if {!$changes} break
  estimate_parasitics -placement
}

set table [psr_measure_branches [psr_branches $trunk_nets]]
psr_report_spread "balanced" $table
dict for {inst entry} $table {
  lassign $entry slow fast count
  set parent [[[psr_input [expr {[llength [psr_pads $inst]] ? [lindex [psr_pads $inst] end] : $inst}]] getNet] getName]
  puts [format "post_cts: %-32s %5d registers %2d pads  slow %6.1f  fast %6.1f  from %s" \
    [$inst getName] $count [llength [psr_pads $inst]] $slow $fast $parent]
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Two clock pins within 8 um of each other (the two banks of a pair, the two
# clocks of a descriptor SRAM) share one buffer, placed in the first row
# above the pins and fed from the spine tap of their column. The four pins
# of two descriptor SRAMs on one BUFx24 read 78 ps of slew at TT.
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [string match *clk [[$iterm getMTerm] getName]]} { lappend pins $iterm }
  }
}

if {[info exists ::psr_macro_clock_pins] && [llength $pins] != [llength $::psr_macro_clock_pins]} {
  error "post_cts: [llength $pins] open SRAM clock pins, but pre_cts.tcl took [llength $::psr_macro_clock_pins] off"
}

set share_distance [expr {8 * $dbu}]
set groups {}
foreach iterm $pins {
  lassign [$iterm getAvgXY] found x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {[llength $members] < 2 && abs($group_x - $x) + abs($group_y - $y) <= $share_distance} {
      lset groups $index 2 [concat $members [list $iterm]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $iterm]]
  }
}

set taps {}
foreach net $trunk_nets {
  if {[regexp {^psr_clock_spine_4_(\d+)_net$} [$net getName] -> column]} { dict set taps $column $net }
}
set tap_pitch [expr {([[$block getDieArea] xMax] - [[$block getDieArea] xMin]) / double([dict size $taps])}]
set sram_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

set sram_buffers {}
foreach group $groups {
  lassign $group x y members
  set column [expr {min([dict size $taps] - 1, int($x / $tap_pitch))}]
  set name   psr_clock_sram_[llength $sram_buffers]
  set buffer [odb::dbInst_create $block $sram_master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set top [[[[lindex $members 0] getInst] getBBox] yMax]
  $buffer setLocation $x [expr {max($y, $top) + round(2.5 * $dbu)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]}  { $iterm connect [dict get $taps $column] }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach iterm $members {
    $iterm connect $net
  }
  lappend sram_buffers $buffer
}
estimate_parasitics -placement
puts "post_cts: [llength $pins] SRAM clock pins on [llength $sram_buffers] buffers"

# Each group tries the tap's parent, the tap, and the tap with one or two
# pads, all groups at once, and keeps the choice with the largest worst
# slack over hold into the SRAM at FF and setup into and out of it at SS.
# An SRAM needs 50 ps of hold, so the choice usually falls on a clock well
# ahead of the registers that launch into it.
proc psr_worst_slack {delay scene args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args]
  if {![llength $ends]} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}

proc psr_sram_slacks {buffer} {
  set cells {}
  foreach iterm [[psr_output_net $buffer] getITerms] {
    if {[$iterm isInputSignal]} { lappend cells [sta::find_instance [[$iterm getInst] getName]] }
  }
  set cells  [lsort -unique $cells]
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  return [list \
    [psr_worst_slack min fast -to $inputs] \
    [psr_worst_slack max slow -to $inputs] \
    [psr_worst_slack max slow -from $cells] \
    [psr_worst_slack min fast -from $cells]]
}

proc psr_sram_feed {buffer net pads master} {
  set input [psr_input $buffer]
  foreach pad [psr_pads $buffer] {
    psr_remove_pad $buffer
  }
  $input disconnect
  $input connect $net
  for {set index 0} {$index < $pads} {incr index} {
    psr_add_pad $buffer $master psr_clock_pad_[incr ::psr_pad_serial]
  }
}

set choices {}
foreach buffer $sram_buffers {
  set tap    [[psr_input $buffer] getNet]
  set parent [[psr_input [[$tap getFirstOutput] getInst]] getNet]
  dict set choices $buffer [list [list $parent 0] [list $tap 0] [list $tap 1] [list $tap 2]]
}

set best {}
for {set choice 0} {$choice < 4} {incr choice} {
  dict for {buffer options} $choices {
    psr_sram_feed $buffer {*}[lindex $options $choice] $pad_master
  }
  estimate_parasitics -placement
  dict for {buffer options} $choices {
    set slacks [psr_sram_slacks $buffer]
    set worst  [tcl::mathfunc::min {*}[lrange $slacks 0 2]]
    if {![dict exists $best $buffer] || $worst > [lindex [dict get $best $buffer] 0]} {
      dict set best $buffer [list $worst $choice $slacks]
    }
  }
}

dict for {buffer entry} $best {
  lassign $entry worst choice slacks
  psr_sram_feed $buffer {*}[lindex [dict get $choices $buffer] $choice] $pad_master
}
estimate_parasitics -placement
worst_slack -max

foreach buffer $sram_buffers {
  lassign [psr_sram_slacks $buffer] hold_in setup_in setup_out hold_out
  set macros [lsort -unique [lmap iterm [[psr_output_net $buffer] getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
  }]]
  foreach iterm [[psr_output_net $buffer] getITerms] {
    if {[$iterm isInputSignal]} { set sink $iterm }
  }
  puts [format "post_cts: %-18s %d pads from %-26s clock %6.1f %6.1f  hold in %6.1f  setup in %6.1f  setup out %6.1f  hold out %6.1f  %s" \
    [$buffer getName] [llength [psr_pads $buffer]] \
    [[[psr_input [expr {[llength [psr_pads $buffer]] ? [lindex [psr_pads $buffer] end] : $buffer}]] getNet] getName] \
    [psr_arrival $sink slow] [psr_arrival $sink fast] $hold_in $setup_in $setup_out $hold_out $macros]
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# test_mode is held by case analysis in the flow's SDC, so repair_design
# never saw its wire, and one BUFx2 drove it 380 um east at 1.2 ns of slew.
# With the case lifted it is repaired like any other net, with 20% of slew
# and load margin, because routing added up to 70 ps over the 320 ps limit
# at SS on nets that placement had left just inside it.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

detailed_placement
estimate_parasitics -placement

# Port delays now count from the mean arrival at the registers. The flow has
# unset SDC_FILE by this stage, so the path comes from PSR_SDC_FUNC.
set ::clock_tree_built 1
source $::env(PSR_SDC_FUNC)

# ----------------------------------------------------------------------------
# Arrivals by register
# ----------------------------------------------------------------------------

# Clock arrival of every register below the trunk at both corners, by
# instance name
proc psr_register_arrivals {trunk_nets} {
  worst_slack -max
  set arrivals [dict create]
  foreach inst [psr_branches $trunk_nets] {
    foreach iterm [psr_branch_sinks [psr_output_net $inst]] {
      dict set arrivals [[$iterm getInst] getName] [list [psr_arrival $iterm slow] [psr_arrival $iterm fast]]
    }
  }
  return $arrivals
}

proc psr_means {arrivals} {
  set slow 0.0
  set fast 0.0
  dict for {name entry} $arrivals {
    set slow [expr {$slow + [lindex $entry 0]}]
    set fast [expr {$fast + [lindex $entry 1]}]
  }
  return [list [expr {$slow / [dict size $arrivals]}] [expr {$fast / [dict size $arrivals]}]]
}

# Earliest and latest offset from the means among the named registers
proc psr_offsets {arrivals means names} {
  set early 0.0
  set late  0.0
  foreach name $names {
    if {![dict exists $arrivals $name]} continue
    foreach value [dict get $arrivals $name] mean $means {
      set early [expr {min($early, $value - $mean)}]
      set late  [expr {max($late, $value - $mean)}]
    }
  }
  return [list $early $late]
}

# The rib above a register's clock pin, or NULL below a gate driver
proc psr_rib_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    if {[string match psr_clock_rib_* [$inst getName]]} { return $inst }
    if {[regexp {^psr_clock_(root|spine|pad|gate)} [$inst getName]]} { return "NULL" }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[psr_input $inst] getNet]
    } else {
      return "NULL"
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that capture a core input through any logic, and registers that
# launch to a core output. Clocks, resets, case-analysis pins and scan ports
# carry no functional budget and are left out.
set left_out {clk clk_csr rst_n rst_csr_n scan_en test_mode scan_in* scan_out*}
set inputs  {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $left_out {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs [$block findBTerm $name]
  }
}

set input_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    dict set input_registers [[$iterm getInst] getName] 1
  }
}

set output_registers {}
set pending [lmap bterm $outputs { $bterm getNet }]
set seen    {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set output_registers [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend pending [$input getNet] }
    }
  }
}
set ::psr_port_registers [lsort -unique [concat [dict keys $input_registers] [dict keys $output_registers]]]

# Sign-off holds every port register within 30 ps of the mean arrival at SS
# and FF. From the tree to global routing in run 13 the input port
# registers moved 9 to 17 ps further ahead of the mean (-19.6 to -28.9 ps at
# SS), and the ECO found them at -36.5 ps on the routed block. So the tree
# aims at port_aim. A rib above input port registers that lie further than
# port_aim ahead of the mean at either corner gets one more pad, which stays
# only where it brings the worst offset of the port registers below the rib
# closer to the mean.
set port_aim 10.0

set arrivals [psr_register_arrivals $trunk_nets]
set means    [psr_means $arrivals]
lassign [psr_offsets $arrivals $means $::psr_port_registers] early late
puts [format "post_cts: %d port registers (%d capture inputs), offsets %.1f to %.1f ps, means %.1f and %.1f ps" \
  [llength $::psr_port_registers] [dict size $input_registers] $early $late {*}$means]

for {set round 0} {$round < 2} {incr round} {
  set ribs [dict create]
  foreach name [dict keys $input_registers] {
    if {![dict exists $arrivals $name]} continue
    lassign [psr_offsets $arrivals $means [list $name]] early late
    if {$early >= -$port_aim} continue
    set rib [psr_rib_of [[$block findInst $name] findITerm CLK]]
    if {$rib ne "NULL"} { dict set ribs [$rib getName] $rib }
  }
  if {![dict size $ribs]} break

  set before [dict create]
  dict for {name rib} $ribs {
    set below [lmap iterm [psr_branch_sinks [psr_output_net $rib]] { [$iterm getInst] getName }]
    set below [lmap register $below { expr {[lsearch -sorted $::psr_port_registers $register] >= 0 ? $register : [continue]} }]
    dict set before $name [list $below [psr_offsets $arrivals $means $below]]
    psr_add_pad $rib $pad_master psr_clock_pad_[incr ::psr_pad_serial]
  }
  estimate_parasitics -placement
  set arrivals [psr_register_arrivals $trunk_nets]
  set means    [psr_means $arrivals]
  set kept 0
  dict for {name rib} $ribs {
    lassign [dict get $before $name] below offsets
    lassign $offsets was_early was_late
    lassign [psr_offsets $arrivals $means $below] early late
    if {max(-$early, $late) >= max(-$was_early, $was_late)} {
      psr_remove_pad $rib
      puts [format "post_cts: pad on %s taken off, its port registers would lie at %.1f to %.1f ps" $name $early $late]
    } else {
      incr kept
      puts [format "post_cts: pad on %s, its %d port registers from %.1f to %.1f ps now at %.1f to %.1f ps" \
        $name [llength $below] $was_early $was_late $early $late]
    }
  }
  if {!$kept} break
  estimate_parasitics -placement
  set arrivals [psr_register_arrivals $trunk_nets]
  set means    [psr_means $arrivals]
}
lassign [psr_offsets $arrivals $means $::psr_port_registers] early late
puts [format "post_cts: port registers now at %.1f to %.1f ps" $early $late]

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------

# In run 13 the worst setup path at sign-off started at u_pack.read_pointer_q[1],
# which had 37 ps at the tree, 14 ps after global routing and -41 ps on
# the routed block, while its own inputs kept 263 ps. The ECO then clocked
# it two levels earlier. Here a register that starts a path below the setup
# margin at SS is clocked from the input net of its leaf buffer, one level
# earlier, twice at most. A move stands only while the register's own
# inputs keep skew_floor and its clock pin stays within skew_slew at SS,
# since an upper net of the tree can be long. Port registers never move,
# because the port bound holds them to the mean: moved two levels,
# u_store.upd_cand_bank[0] lay 56 ps ahead of it.
set skew_margin $::env(SETUP_SLACK_MARGIN)
set skew_floor  50.0
set skew_slew   45.0

proc psr_clock_slew {iterm} {
  set pin    [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}

set seen  [dict create]
set moved 0
for {set round 0} {$round < 3} {incr round} {
  set starts [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $skew_margin] {
    set iterm [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$iterm eq "NULL" || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    set name [[$iterm getInst] getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[lsearch -sorted $::psr_port_registers $name] >= 0} continue
    dict set starts $name [$iterm getInst]
  }
  if {![dict size $starts]} break

  dict for {name inst} $starts {
    set cell  [sta::find_instance $name]
    set data  [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" ? [sta::find_pin "$name/[[$iterm getMTerm] getName]"] : [continue]}
    }]
    set clock [$inst findITerm CLK]
    for {set level 1} {$level <= 2} {incr level} {
      set out [psr_worst_slack max slow -from $cell]
      if {$out >= $skew_margin} break
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]] || [regexp {^psr_clock_(root|spine|pad|rib|gate|sram)} [$buffer getName]]} break
      set leaf  [$clock getNet]
      set upper [[psr_input $buffer] getNet]
      $clock disconnect
      $clock connect $upper
      set in   [psr_worst_slack max slow -to $data]
      set slew [psr_clock_slew $clock]
      if {$in < $skew_floor || $slew > $skew_slew} {
        $clock disconnect
        $clock connect $leaf
        puts [format "post_cts: %s stays on %s, its inputs would keep %.1f ps at %.1f ps of clock slew" $name [$leaf getName] $in $slew]
        break
      }
      incr moved
      puts [format "post_cts: %s clocked from %s, paths from it %.1f to %.1f ps, its inputs %.1f ps, clock slew %.1f ps" \
        $name [$upper getName] $out [psr_worst_slack max slow -from $cell] $in $slew]
    }
  }
}
puts "post_cts: [dict size $seen] registers start paths below $skew_margin ps, $moved moves"

# ----------------------------------------------------------------------------
# Budgets from the adjusted tree
# ----------------------------------------------------------------------------

# The pads and moves shift the mean arrival, and the budgets must count
# from the tree that repair will see
detailed_placement
estimate_parasitics -placement
source $::env(PSR_SDC_FUNC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The HB delay cells serve hold repair only. Freed for every stage, they
# became port buffers in placement (HB3xp67 at 118 ps on cp_upd_valid).
# With buffers alone the AXI read inputs took 2,115 hold buffers in the
# north-east corner and overflowed global routing.
repair_timing_helper -setup
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------

set arrivals [psr_register_arrivals $trunk_nets]
set means    [psr_means $arrivals]
foreach corner {slow fast} index {0 1} {
  set values [lmap {name entry} $arrivals { lindex $entry $index }]
  puts [format "post_cts: %-4s setup %6.1f ps  hold %6.1f ps  register arrival %6.1f to %6.1f ps, skew %5.1f ps" \
    $corner [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
lassign [psr_offsets $arrivals $means $::psr_port_registers] early late
puts [format "post_cts: %d port registers at %.1f to %.1f ps from the means" [llength $::psr_port_registers] $early $late]

# Clock pin slew at SS, the worse corner, by kind of sink
set worst [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm  [sta::sta_to_db_pin $pin]
  set kind   [expr {[[[$iterm getInst] getMaster] isBlock] ? "SRAM" : "register"}]
  set slew   [psr_clock_slew $iterm]
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [[$iterm getInst] getName]]
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set slew [psr_clock_slew [$inst findITerm CLK]]
  if {![dict exists $worst gate] || $slew > [lindex [dict get $worst gate] 0]} {
    dict set worst gate [list $slew [$inst getName]]
  }
}
dict for {kind entry} $worst {
  puts [format "post_cts: worst %-8s clock pin slew %5.1f ps at %s" $kind {*}$entry]
}
