# SHARED TIE CELLS
# Synthesis gives every constant pin a tie cell of its own, most of them on the
# reset pins of flops without a reset. After global placement the pins of each
# polarity are split into groups of nearby pins, and each group gets one tie
# cell at its centre. The Liberty fanout limit of 8 holds for tie cells too.
# Detailed placement legalizes the new cells.
set tie_max_loads 8
set tie_max_span 80.0        ;# um, half perimeter of a group's pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc ::qff_tie_groups {pins max_loads max_span} {
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $pins]
  if {$count <= $max_loads && $width + $height <= $max_span} {
    return [list $pins]
  }
  if {$count == 1} {
    return [list $pins]
  }

  # Cut across the longer side. The first part takes whole groups, so that
  # only one group of the set is short of the limit.
  set axis [expr {$width >= $height ? 0 : 1}]
  set pins [lsort -integer -index $axis $pins]
  set groups [expr {($count + $max_loads - 1) / $max_loads}]
  set first [expr {$groups > 1 ? ($groups / 2) * $max_loads : $count / 2}]
  return [concat \
    [::qff_tie_groups [lrange $pins 0 [expr {$first - 1}]] $max_loads $max_span] \
    [::qff_tie_groups [lrange $pins $first end] $max_loads $max_span]]
}

set cells_before [llength [$block getInsts]]
set report [open $::env(REPORTS_DIR)/tie_share.txt w]

# The placement stage no longer holds the platform's tie variables, so the
# configuration passes them on as QFF_TIE_CELLS.
lassign $::env(QFF_TIE_CELLS) high_cell high_port low_cell low_port

foreach {kind master_name port} [list hi $high_cell $high_port lo $low_cell $low_port] {
  set master [[ord::get_db] findMaster $master_name]

  # Constant pins by polarity. A tie that drives a port keeps its own cell.
  set pins {}
  set old_ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} { continue }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      lappend old_ties [list $inst NULL]
      continue
    }
    if {[llength [$net getBTerms]]} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} { continue }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend pins [list $x $y $iterm]
    }
    lappend old_ties [list $inst $net]
  }

  foreach tie $old_ties {
    lassign $tie inst net
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { $iterm disconnect }
      odb::dbNet_destroy $net
    }
  }

  set index 0
  set largest 0
  if {[llength $pins]} {
    set groups [::qff_tie_groups $pins $tie_max_loads [expr {$tie_max_span * $dbu}]]
  } else {
    set groups {}
  }
  foreach group $groups {
    set inst [odb::dbInst_create $block $master "tie_${kind}_$index"]
    set net [odb::dbNet_create $block "tie_${kind}_net_$index"]
    [$inst findITerm $port] connect $net
    set x 0.0
    set y 0.0
    foreach pin $group {
      lassign $pin pin_x pin_y iterm
      $iterm connect $net
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $group]
    set x [expr {round($x / $count - [$master getWidth] / 2)}]
    set y [expr {round($y / $count - [$master getHeight] / 2)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set largest [expr {max($largest, $count)}]
    incr index
  }

  puts $report [format "tie_%s_pins %d" $kind [llength $pins]]
  puts $report [format "tie_%s_cells_before %d" $kind [llength $old_ties]]
  puts $report [format "tie_%s_cells_after %d" $kind $index]
  puts $report [format "tie_%s_largest_group %d" $kind $largest]
  utl::info FLW 970 "[llength $pins] tied-$kind pins on $index shared ties (was [llength $old_ties]), at most $largest loads each"
}

global_connect

set cells_after [llength [$block getInsts]]
puts $report "placed_cells_before $cells_before"
puts $report "placed_cells_after $cells_after"
close $report
utl::info FLW 971 "Placed cells $cells_before before tie sharing, $cells_after after"
