# CLOCK LEAVES BESIDE THEIR SINKS
# Sourced by cts_post.tcl right after the tree is built.
#
# The tree builder places its last level of buffers at the points of its
# H-tree, and assigns sink clusters to them afterwards. Where a tap's sinks
# are spread unevenly around the SRAM columns, a leaf buffer can stand far
# from every sink that it drives: in run route-06 a third of the 1,966 leaf
# buffers had a sink more than 150 um away, the worst 847 um, and the
# sign-off read 12 register clock pins over the 150 ps clock slew limit at
# typical (221.9 ps at pair 2's read_q[19], driven from 550 um away). The
# wire is the same length wherever the buffer stands, but beside its sinks
# the long part lies ahead of the buffer, which restores the edge.
#
# 1. Each leaf buffer (one that drives no clock buffer) with a sink farther
#    than QFF_LEAF_MOVE um is moved to its sinks' centroid, and only these
#    buffers are legalized.
# 2. Register sinks still farther than QFF_LEAF_SPLIT um from the clock
#    buffer that drives them are grouped by distance and each group gets a
#    buffer of its own at its centroid, driven by that net.
# 3. A clock buffer with more than QFF_CLOCK_FANOUT loads (the pclk tree's
#    root drove 16 in run route-06, against the Liberty limit of 8) gets
#    its loads split into groups of at most that many, each behind a buffer
#    of the same cell, so that every load keeps the same depth.
#
# On run route-06's tree-stage database, step 1 moved 759 leaf buffers and
# took the register clock pins over 150 ps at slow from 110 to 10 (worst
# 0.297 -> 0.236 ns), setup -0.118 -> -0.055 ns, the registers' arrival
# spread unchanged (1.078 -> 1.057 ns).

proc ::qff_leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} { continue }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set sinks {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst} { continue }
      if {[string match clkbuf_* [[$iterm getInst] getName]]} { set leaf 0; break }
      lappend sinks $iterm
    }
    if {$leaf && [llength $sinks]} { lappend leaves [list $inst $sinks] }
  }
  return $leaves
}

proc ::qff_iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::qff_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ::qff_centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Legalize the given instances only: every other placed cell is locked for
# the run and gets its status back afterwards.
proc ::qff_legalize_only {insts} {
  set movable {}
  foreach inst $insts { dict set movable [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set status [catch {detailed_placement} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$status} { utl::error FLW 940 "Legalizing moved clock buffers failed: $message" }
}

# Greedy grouping: the sink farthest from the leaf starts a group, which
# takes every remaining sink within the radius of it, at most size sinks.
proc ::qff_group_sinks {sinks radius size} {
  set groups {}
  while {[llength $sinks]} {
    set seed [lindex $sinks 0]
    set group [list $seed]
    set rest {}
    foreach iterm [lrange $sinks 1 end] {
      if {[llength $group] < $size &&
          [qff_distance [qff_iterm_point $seed] [qff_iterm_point $iterm]] <= $radius} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set sinks $rest
  }
  return $groups
}

# Database names keep their escapes, which the timer's patterns read as
# literal characters.
proc ::qff_iterm_sta_pin {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    utl::error FLW 944 "No single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc ::qff_driver_sta_net {inst} {
  return [get_nets -of_objects [get_pins "[$inst getName]/X"]]
}

# The new buffer's output net is a clock net like the tree's own.
# insert_buffer returns the timer's instance.
proc ::qff_new_clock_buffer {made} {
  set inst [sta::sta_to_db_inst $made]
  if {$inst eq "NULL" || $inst eq ""} { utl::error FLW 945 "insert_buffer made no buffer" }
  [[$inst findITerm X] getNet] setSigType CLOCK
  return $inst
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 1. Leaf buffers to their sinks' centroid
set moved {}
set far_before 0
foreach entry [qff_leaf_buffers] {
  lassign $entry inst sinks
  set here [qff_iterm_point [$inst findITerm X]]
  set points {}
  set farthest 0
  foreach iterm $sinks {
    set point [qff_iterm_point $iterm]
    lappend points $point
    set farthest [expr {max($farthest, [qff_distance $here $point])}]
  }
  if {$farthest <= $::env(QFF_LEAF_MOVE) * $dbu} { continue }
  incr far_before
  lassign [qff_centroid $points] x y
  set master [$inst getMaster]
  # A buffer that stood in a datapath region leaves its group; the
  # legalizer's wrapper adopts it again if it lands in a region.
  if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  lappend moved $inst
}
if {[llength $moved]} { qff_legalize_only $moved }
utl::info FLW 941 "Leaf buffers with a sink beyond $::env(QFF_LEAF_MOVE) um moved to their sinks: [llength $moved]"

# 2. Far sinks get a buffer of their own, on any clock buffer's net
proc ::qff_clock_buffer_sinks {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} { continue }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} { continue }
      if {[string match clkbuf_* [[$iterm getInst] getName]]} { continue }
      lappend sinks $iterm
    }
    if {[llength $sinks]} { lappend result [list $inst $sinks] }
  }
  return $result
}
proc ::qff_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return $loads
}
set added {}
set siblings 0
set index 0
foreach entry [qff_clock_buffer_sinks] {
  lassign $entry inst sinks
  set here [qff_iterm_point [$inst findITerm X]]
  set far {}
  foreach iterm $sinks {
    if {[qff_distance $here [qff_iterm_point $iterm]] > $::env(QFF_LEAF_SPLIT) * $dbu} { lappend far $iterm }
  }
  if {![llength $far]} { continue }
  set far [lsort -command [list apply {{here a b} {
    expr {[qff_distance $here [qff_iterm_point $b]] - [qff_distance $here [qff_iterm_point $a]]}
  }} $here] $far]
  set net [qff_driver_sta_net $inst]
  foreach group [qff_group_sinks $far [expr {$::env(QFF_LEAF_SPLIT) * $dbu}] $::env(QFF_CLOCK_FANOUT)] {
    set points {}
    set pins {}
    foreach iterm $group {
      lappend points [qff_iterm_point $iterm]
      lappend pins [qff_iterm_sta_pin $iterm]
    }
    lassign [qff_centroid $points] x y
    set name clkbuf_leafsplit_$index
    incr index
    set parent [[$inst findITerm A] getNet]
    if {$parent ne "NULL" && [qff_net_loads $parent] < $::env(QFF_CLOCK_FANOUT)} {
      # A sibling of the buffer, on its parent's net: the group keeps the
      # depth of its neighbours.
      set master [$inst getMaster]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block clknet_leafsplit_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      incr siblings
    } else {
      # No room on the parent's net: a buffer behind this one.
      set made [insert_buffer -buffer_cell [[$inst getMaster] getName] -net $net -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name clknet_leafsplit]
      lappend added [qff_new_clock_buffer $made]
    }
  }
}
if {[llength $added]} { qff_legalize_only $added }
# The timer's parasitics follow the nets edited in the database.
estimate_parasitics -placement
utl::info FLW 942 "Buffers added for clock sinks beyond $::env(QFF_LEAF_SPLIT) um of their clock buffer: [llength $added] ($siblings beside that buffer, the rest behind it)"

# 3. Clock buffers over the fanout limit
set split {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $::env(QFF_CLOCK_FANOUT)} { continue }
  set groups [expr {int(ceil(double([llength $loads]) / $::env(QFF_CLOCK_FANOUT)))}]
  # Loads in order along the longer side of their box, cut into equal groups
  set points {}
  foreach iterm $loads { lappend points [qff_iterm_point $iterm] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap iterm $loads point $points {list $iterm [lindex $point $axis]}]]
  set per [expr {int(ceil(double([llength $loads]) / $groups))}]
  set net [qff_driver_sta_net $inst]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lmap entry [lrange $order [expr {$g * $per}] [expr {($g + 1) * $per - 1}]] {lindex $entry 0}]
    set points [lmap iterm $group {qff_iterm_point $iterm}]
    set pins [lmap iterm $group {qff_iterm_sta_pin $iterm}]
    lassign [qff_centroid $points] x y
    set name clkbuf_fanout_$index
    incr index
    set made [insert_buffer -buffer_cell [[$inst getMaster] getName] -net $net -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name clknet_fanout]
    lappend split [qff_new_clock_buffer $made]
  }
  utl::info FLW 943 "[$inst getName]: [llength $loads] loads split over $groups buffers"
}
if {[llength $split]} { qff_legalize_only $split }
