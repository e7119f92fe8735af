# ============================================================================
# wire_ends.tcl - wire-end pieces of the ECO's routing that the GDS would lose
# ============================================================================
#
# Run by make eco on the ECO's routed database (5_2_route.odb of variant
# PSR_VARIANT_eco), which it writes back. On run 09 the database that the
# ECO wrote after extract_parasitics held 14 such pieces, while the ECO's
# session had seen none after routing; the database written before the
# extraction (commit 08c8b98) held none. The pass stays as a guard.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# ----------------------------------------------------------------------------
# Wire ends that the GDS would lose
# ----------------------------------------------------------------------------

# The database extends every segment by half a width at both ends, while a
# DEF path, and so the GDS streamed from it, is extended only at its two
# ends. The ECO's router can end a path, or start one, with a piece shorter
# than half a width with no extension ("( 368220 * ) ( 368217 * 0 )"),
# whose neighbour's extension then reaches 6 nm past the path's end in the
# database but not in the GDS. Such a piece is dropped: the database keeps
# the same metal, and the GDS gets it too. A wire with patch rectangles is
# left as it is and counted, and the function returns the negative count.

# a is the short piece's open end, b its other end, c the point beyond
proc psr_short_piece {ops a b c} {
  lassign $a ia ka xa ya
  lassign $b ib kb xb yb
  lassign $c ic kc xc yc
  if {$ka ne "point_ext" || [lindex $ops $ia 4] != 0 || $kb ne "point"} { return 0 }
  set half [expr {[[lindex $ops $ib 4] getWidth] / 2}]
  if {$ya == $yb && $yb == $yc} { return [expr {abs($xa - $xb) < $half}] }
  if {$xa == $xb && $xb == $xc} { return [expr {abs($ya - $yb) < $half}] }
  return 0
}

proc psr_wire_ends {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set ops {}
  set patched 0
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch $op {
      0 { lappend ops [list path [$dec getLayer] [$dec getWireType] NULL] }
      1 { lappend ops [list junction [$dec getJunctionValue] [$dec getWireType] NULL] }
      2 { lappend ops [list short [$dec getJunctionValue] [$dec getLayer] [$dec getWireType] NULL] }
      3 { lappend ops [list vwire [$dec getJunctionValue] [$dec getLayer] [$dec getWireType] NULL] }
      4 { lappend ops [list point [$dec getJunctionId] {*}[lrange [$dec getPoint] 0 1] [$dec getLayer]] }
      5 { lappend ops [list point_ext [$dec getJunctionId] {*}[lrange [$dec getPoint_ext] 0 2] [$dec getLayer]] }
      6 { lappend ops [list via [$dec getJunctionId] {*}[lrange [$dec getPoint] 0 1] [$dec getVia]] }
      7 { lappend ops [list tech_via [$dec getJunctionId] {*}[lrange [$dec getPoint] 0 1] [$dec getTechVia]] }
      8 {
        # Tcl cannot read a patch's offsets, so a wire with patches is
        # only measured
        lappend ops [list rect]
        set patched 1
      }
      9 { lappend ops [list iterm [$dec getITerm]] }
      10 { lappend ops [list bterm [$dec getBTerm]] }
      11 {
        # a non-default rule belongs to the path before it
        set index [expr {[llength $ops] - 1}]
        while {$index >= 0 && [lindex $ops $index 0] ni {path junction short vwire}} { incr index -1 }
        if {$index < 0} { error "psr_wire_ends: rule before any path in [$net getName]" }
        lset ops $index end [$dec getRule]
      }
      default { error "psr_wire_ends: opcode $op in [$net getName]" }
    }
  }

  # Coordinate ops of each path: {index kind x y}
  set paths {}
  set current {}
  set start path
  foreach entry $ops index [lsearch -all $ops *] {
    set kind [lindex $entry 0]
    if {$kind in {path junction short vwire}} {
      if {[llength $current]} { lappend paths [list $start $current] }
      set current {}
      set start $kind
    } elseif {$kind in {point point_ext via tech_via}} {
      lappend current [list $index $kind [lindex $entry 2] [lindex $entry 3]]
    }
  }
  if {[llength $current]} { lappend paths [list $start $current] }

  set coordinates [dict create]
  foreach entry $ops {
    if {[lindex $entry 0] in {point point_ext via tech_via}} {
      dict set coordinates [lindex $entry 1] [lrange $entry 2 3]
    }
  }

  # A point that a branch starts from stays
  set referenced [dict create]
  foreach entry $ops {
    if {[lindex $entry 0] in {junction short vwire}} { dict set referenced [lindex $entry 1] 1 }
  }

  set drop  [dict create]
  foreach item $paths {
    lassign $item start path
    if {[llength $path] < 3} continue
    if {[psr_short_piece $ops [lindex $path end] [lindex $path end-1] [lindex $path end-2]]
        && ![dict exists $referenced [lindex $ops [lindex $path end 0] 1]]} {
      dict set drop [lindex $path end 0] [lindex $path end-1 0]
    }
    # A path's first point goes. A branch keeps the point it starts from,
    # and loses the point after it instead, with the 6 nm of its extension.
    if {[psr_short_piece $ops [lindex $path 0] [lindex $path 1] [lindex $path 2]]} {
      if {$start eq "path" && ![dict exists $referenced [lindex $ops [lindex $path 0 0] 1]]} {
        dict set drop [lindex $path 0 0] [lindex $path 1 0]
      } elseif {$start ne "path" && ![dict exists $referenced [lindex $ops [lindex $path 1 0] 1]]} {
        dict set drop [lindex $path 1 0] [lindex $path 0 0]
      }
    }
  }
  if {![dict size $drop]} { return 0 }
  if {$patched} { return [expr {-[dict size $drop]}] }

  # Encoded again without the short pieces. A pin or junction on a dropped
  # point goes to the neighbouring point that it was merged into.
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set ids     [dict create]
  set held     {}
  set pending  {}
  set deferred {}
  set index 0
  foreach entry $ops {
    set args [lassign $entry kind]
    if {[dict exists $drop $index]} {
      set target [dict get $drop $index]
      if {$target < $index} {
        dict set ids [lindex $args 0] [dict get $ids [lindex $ops $target 1]]
      } else {
        lappend pending [list [lindex $args 0] $target]
      }
      incr index
      continue
    }
    switch $kind {
      path     { lassign $args layer type rule; $enc newPath $layer $type {*}[expr {$rule eq "NULL" ? {} : [list $rule]}] }
      junction - short - vwire { set deferred $entry }
      point - point_ext - via - tech_via {
        # The decoder gives a branch's start point after the branch; the
        # encoder takes it, with its extension, in the branch itself
        if {[llength $deferred]} {
          set branch [lassign $deferred branch_kind]
          set deferred {}
          set rule [expr {[lindex $branch end] eq "NULL" ? {} : [list [lindex $branch end]]}]
          set from [dict get $ids [lindex $branch 0]]
          switch $branch_kind {
            junction {
              if {$kind eq "point_ext"} {
                $enc newPathExt $from [lindex $args 3] [lindex $branch 1] {*}$rule
              } else {
                $enc newPath $from [lindex $branch 1] {*}$rule
              }
            }
            short { $enc newPathShort $from [lindex $branch 1] [lindex $branch 2] {*}$rule }
            vwire { $enc newPathVirtualWire $from [lindex $branch 1] [lindex $branch 2] {*}$rule }
          }
          # A junction's first point is the point it branches from. A
          # short or a virtual wire starts at a point of its own.
          if {$branch_kind eq "junction" && $kind in {point point_ext}
              && [lrange $args 1 2] eq [dict get $coordinates [lindex $branch 0]]} {
            dict set ids [lindex $args 0] $from
            incr index
            continue
          }
        }
        switch $kind {
          point     { lassign $args old x y; dict set ids $old [$enc addPoint $x $y] }
          point_ext { lassign $args old x y ext; dict set ids $old [$enc addPoint $x $y $ext] }
          via       { lassign $args old x y via; dict set ids $old [$enc addVia $via] }
          tech_via  { lassign $args old x y via; dict set ids $old [$enc addTechVia $via] }
        }
      }
      iterm     { if {[llength $pending]} { lappend held $entry } else { $enc addITerm [lindex $args 0] } }
      bterm     { if {[llength $pending]} { lappend held $entry } else { $enc addBTerm [lindex $args 0] } }
    }
    # a dropped first point takes the id of the point after it
    if {$kind in {point point_ext via tech_via}} {
      set rest {}
      foreach item $pending {
        lassign $item old target
        if {$target == $index} { dict set ids $old [dict get $ids [lindex $args 0]] } else { lappend rest $item }
      }
      set pending $rest
      if {![llength $pending]} {
        foreach item $held {
          if {[lindex $item 0] eq "iterm"} { $enc addITerm [lindex $item 1] } else { $enc addBTerm [lindex $item 1] }
        }
        set held {}
      }
    }
    incr index
  }
  $enc end
  return [dict size $drop]
}

set pieces 0
set kept   0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set count [psr_wire_ends $net]
  if {$count < 0} { incr kept [expr {-$count}] } else { incr pieces $count }
}
puts "wire_ends: $pieces pieces dropped, $kept kept on wires with patches"
if {$kept} {
  error "wire_ends: $kept pieces are on wires with patches, which this script cannot encode again"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
