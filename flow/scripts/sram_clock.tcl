# SRAM CLOCK TAPS
# The SRAM clock pins were left off the tree (cts_pre.tcl). Each SRAM now
# gets a short branch of its own, taken from the ungated trunk of clk where
# the clock arrives early enough. The branch is a chain of buffers at most
# tap_spacing apart, which gains time over the tree's own levels. It runs
# along the strips and turns north or south only beside or between the SRAM
# columns, because only Metal5 crosses an SRAM, and only from west to east.
# The tap is the trunk net whose estimated SRAM clock comes latest while
# still leading the SRAM's registers by QFF_SRAM_CLOCK_LEAD, the estimate
# being one stage delay for each buffer.
set tap_spacing 300.0        ;# um between branch buffers
set tap_stage_delay 0.14     ;# ns for one branch buffer and its wire, slow corner
set tap_master sg13g2_buf_8
set repeater_master sg13g2_buf_16
set tap_max_fanout 8
set tap_guard 0.2            ;# ns kept for the estimate's error
set delay_master sg13g2_buf_4
set delay_stage_delay 0.16   ;# ns planned for one delay buffer, above its own

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detached [$block findNet sram_clk]
if {$detached eq "NULL"} {
  utl::error FLW 980 "The SRAM clock pins are not on net sram_clk"
}

# SRAM BOXES
# Branch buffers keep 6 um off the SRAMs, so that legalization moves them little.
set keep [expr {round(6 * $dbu)}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend sram_boxes [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
}

# Corridors run north to south through the middle of each gap between the
# SRAM columns and the core's sides.
set core [$block getCoreArea]
set spans {}
foreach box $sram_boxes { lappend spans [list [lindex $box 0] [lindex $box 2]] }
set spans [lsort -integer -index 0 $spans]
set corridors {}
set free_from [$core xMin]
foreach span $spans {
  lassign $span low high
  if {$low > $free_from} { lappend corridors [expr {($free_from + $low) / 2}] }
  set free_from [expr {max($free_from, $high)}]
}
if {[$core xMax] > $free_from} { lappend corridors [expr {min($free_from + round(20 * $dbu), [$core xMax])}] }

proc ::qff_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
  }
  return ""
}

# Points at equal steps along a path of corner points
proc ::qff_path_points {corners count} {
  set length [::qff_path_length $corners]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / double($count)}]
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
      lassign $start x0 y0
      lassign $end x1 y1
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $leg || $end eq [lindex $corners end]} {
        set fraction [expr {$leg > 0 ? min(1.0, $along / double($leg)) : 0.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
      set along [expr {$along - $leg}]
    }
  }
  return $points
}

proc ::qff_path_length {corners} {
  set length 0.0
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Whether any leg of a path runs across an SRAM box
proc ::qff_path_crosses {corners boxes} {
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start a_x a_y
    lassign $end b_x b_y
    foreach box $boxes {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {max($a_x, $b_x) > $box_x0 && min($a_x, $b_x) < $box_x1
          && max($a_y, $b_y) > $box_y0 && min($a_y, $b_y) < $box_y1} { return 1 }
    }
  }
  return 0
}

# The shortest path from a tap to an SRAM that crosses no SRAM: an L either
# way, or across to a corridor, along it and back along the SRAM's strip
proc ::qff_branch_path {from to corridors boxes} {
  lassign $from x0 y0
  lassign $to x1 y1
  set options [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  foreach corridor $corridors {
    lappend options [list $from [list $corridor $y0] [list $corridor $y1] $to]
  }
  set best ""
  foreach corners $options {
    if {[::qff_path_crosses $corners $boxes]} { continue }
    set length [::qff_path_length $corners]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $corners] }
  }
  return $best
}

# A point inside an SRAM box moves to the nearest side of that box
proc ::qff_clear_point {point boxes} {
  lassign $point x y
  set box [::qff_blocked $x $y $boxes]
  if {$box eq ""} { return $point }
  lassign $box x0 y0 x1 y1
  set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
  lassign [lindex [lsort -real -index 0 $moves] 0] distance new_x new_y
  return [list $new_x $new_y]
}

# TRUNK
# Nets reached from the clk port through buffers alone, with their drivers
set clock_net [[$block findBTerm clk] getNet]
set trunk {}
set queue [list $clock_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
    set output [$inst findITerm X]
    set next [$output getNet]
    if {$next eq "NULL"} { continue }
    lassign [$output getAvgXY] found x y
    lappend trunk [list $next $inst $x $y]
    lappend queue $next
  }
}
utl::info FLW 981 "[llength $trunk] nets on the ungated trunk of clk"

# TAP CHOICE AND BRANCH
set index 0
set tapped {}
set report [open $::env(REPORTS_DIR)/sram_clock_taps.txt w]
foreach iterm [$detached getITerms] {
  set sram [$iterm getInst]
  set name [$sram getName]
  qff_update_timing
  lassign [$iterm getAvgXY] found pin_x pin_y

  set registers [::qff_sram_registers $name]
  set earliest ""
  foreach pin $registers {
    set latency [::qff_latency $pin slow]
    if {$latency ne "" && ($earliest eq "" || $latency < $earliest)} { set earliest $latency }
  }

  # The last buffer stands just outside the SRAM's pin edge
  set box [$sram getBBox]
  set outward [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? -1 : 1}]
  set end_y [expr {$pin_y + $outward * round(8 * $dbu)}]

  set best ""
  set candidates {}
  foreach entry $trunk {
    lassign $entry net driver x y
    if {[llength [$net getITerms]] > $tap_max_fanout} { continue }
    set path [::qff_branch_path [list $x $y] [list $pin_x $end_y] $corridors $sram_boxes]
    if {$path eq ""} { continue }
    lassign $path length corners
    set arrival [::qff_latency [get_pins [$driver getName]/X] slow]
    if {$arrival eq ""} { continue }
    set stages [expr {1 + int(ceil($length / $dbu / $tap_spacing))}]
    set estimate [expr {$arrival + $stages * $tap_stage_delay}]
    set candidate [list $estimate $net $driver $x $y $stages $arrival $corners]
    if {$best eq "" || $estimate < [lindex $best 0]} { set best $candidate }
    lappend candidates $candidate
  }
  if {$best eq ""} {
    utl::error FLW 982 "No trunk net can take a branch to $name without crossing an SRAM"
  }
  # The tap whose estimate comes latest while still leading the earliest
  # register by the lead and the guard, an untapped trunk net first. A lead
  # beyond that only takes time from the paths into the SRAM: in run
  # route-06 the earliest taps gave leads of 1.1 to 1.9 ns, and the worst
  # path after the ECO ran into pair 3's timeline SRAM's A_WEN with its
  # clock 2.37 ns ahead of the launching register's. Where no tap meets the
  # target, the earliest one serves.
  set target [expr {$earliest - $::env(QFF_SRAM_CLOCK_LEAD) - $tap_guard}]
  foreach untapped_only {1 0} {
    set latest ""
    foreach candidate $candidates {
      if {[lindex $candidate 0] > $target} { continue }
      if {$untapped_only && [dict exists $tapped [lindex $candidate 1]]} { continue }
      if {$latest eq "" || [lindex $candidate 0] > [lindex $latest 0]} { set latest $candidate }
    }
    if {$latest ne ""} { set best $latest; break }
  }
  lassign $best estimate tap_net driver tap_x tap_y stages arrival corners
  dict set tapped $tap_net 1

  set points [concat [list [list $tap_x $tap_y]] [::qff_path_points $corners [expr {$stages - 1}]]]
  # Where even the latest tap leads by more than the target, delay buffers
  # at the branch's end take up the rest, planned at a stage delay above
  # theirs so that the lead stays at or above the target.
  set delays [expr {max(0, int(floor(($target - $estimate) / $delay_stage_delay)))}]
  for {set i 0} {$i < $delays} {incr i} { lappend points [lindex $points end] }

  set input_net $tap_net
  set stage 0
  foreach point $points {
    lassign [::qff_clear_point $point $sram_boxes] x y
    set master [[ord::get_db] findMaster [expr {$stage == 0 ? $tap_master :
      ($stage >= [llength $points] - $delays ? $delay_master : $repeater_master)}]]
    set buffer [odb::dbInst_create $block $master "sram_clk_${index}_$stage"]
    set output_net [odb::dbNet_create $block "sram_clk_${index}_net_$stage"]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    set input_net $output_net
    incr stage
  }
  $iterm disconnect
  $iterm connect $input_net

  puts $report [format "%-55s tap %-40s trunk %.3f ns, %d buffers (%d for delay), estimate %.3f ns, registers from %.3f ns" \
    $name [$driver getName] $arrival $stage $delays [expr {$estimate + $delays * $delay_stage_delay}] $earliest]
  incr index
}
close $report
odb::dbNet_destroy $detached
global_connect
utl::info FLW 983 "$index SRAM clock branches built"
