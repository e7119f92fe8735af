# ============================================================================
# views_check.tcl - presence and sanity of the hand-off views
# ============================================================================

lassign $argv views
set files [lrange $argv 1 end]
set misses {}

if {![llength $files]} {
  puts "views: FAIL no views named"
  exit 1
}

proc present {path} {
  return [expr {[file exists $path] && [file size $path] > 0}]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Every view present
# ----------------------------------------------------------------------------

foreach file $files {
  set path $views/$file
  if {![file exists $path]} {
    lappend misses "$file is missing"
  } elseif {![present $path]} {
    lappend misses "$file is empty"
  } else {
    puts [format "views: %-28s %12d bytes" $file [file size $path]]
  }
}

# ----------------------------------------------------------------------------
# Layout, abstract and netlist
# ----------------------------------------------------------------------------

# A GDSII stream opens with a HEADER record (length 6, type 0x0002)
if {[present $views/psr.gds]} {
  set channel [open $views/psr.gds rb]
  set head [read $channel 4]
  close $channel
  if {$head ne "\x00\x06\x00\x02"} {
    lappend misses "psr.gds does not begin with a GDSII header"
  }
}

if {[present $views/psr.lef]} {
  set lef [read_text $views/psr.lef]
  if {![regexp -line {^MACRO psr$} $lef]} {
    lappend misses "psr.lef has no macro psr"
  }
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER M9 ;" $lef]} {
      lappend misses "psr.lef has no $supply pin on M9"
    }
  }
}

if {[present $views/psr.v] && ![regexp -line {^module psr } [read_text $views/psr.v]]} {
  lappend misses "psr.v has no module psr"
}

if {[present $views/psr.spef]} {
  set channel [open $views/psr.spef]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN "psr"} $head]} {
    lappend misses "psr.spef is not for design psr"
  }
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Clock-to-output of every output at the smallest load, in ps, as the larger
# of rise and fall
proc clock_to_output {path} {
  set pin    ""
  set type   ""
  set table  ""
  set cells  0
  set arcs   0
  set delays [dict create]
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?psr"?\s*\)} $line]} {
      incr cells
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      incr arcs
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall} &&
              [regexp {^\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      if {![dict exists $delays $pin] || $value > [dict get $delays $pin]} {
        dict set delays $pin $value
      }
    }
  }
  return [list $cells $arcs $delays]
}

set models {}
foreach corner {ss ff} {
  set file psr_$corner.lib
  if {![present $views/$file]} continue
  lassign [clock_to_output $views/$file] cells arcs delays
  if {$cells != 1} {
    lappend misses "$file holds $cells cells named psr, not one"
  }
  if {$arcs == 0} {
    lappend misses "$file has no timing arcs"
  }
  if {[dict size $delays] == 0} {
    lappend misses "$file has no clock-to-output arc"
  }
  puts "views: $file has $arcs timing arcs and [dict size $delays] clocked outputs"
  dict set models $corner $delays
}

# Each clocked output must be faster in the fast model. A slow view loaded
# alongside the fast one gives the fast model the slow figures.
if {[dict exists $models ss] && [dict exists $models ff]} {
  set slow [dict get $models ss]
  set fast [dict get $models ff]
  set compared   0
  set not_faster {}
  set worst_pin  ""
  dict for {pin delay} $slow {
    if {![dict exists $fast $pin]} {
      lappend misses "output $pin has a clock-to-output arc in psr_ss.lib only"
      continue
    }
    incr compared
    if {[dict get $fast $pin] >= $delay} {
      lappend not_faster $pin
    }
    if {$worst_pin eq "" || $delay > [dict get $slow $worst_pin]} {
      set worst_pin $pin
    }
  }
  if {[llength $not_faster]} {
    lappend misses "[llength $not_faster] of $compared outputs are not faster in psr_ff.lib (first: [lindex $not_faster 0] at [dict get $fast [lindex $not_faster 0]] ps against [dict get $slow [lindex $not_faster 0]] ps)"
  }
  if {$worst_pin ne ""} {
    puts "views: slowest clocked output $worst_pin: [dict get $slow $worst_pin] ps in psr_ss.lib, [dict get $fast $worst_pin] ps in psr_ff.lib"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach miss $misses {
  puts "views: FAIL $miss"
}
if {[llength $misses]} {
  exit 1
}
puts "views: PASS, [llength $files] views in $views"
