# SRAM CLOCK TAPS
# The SRAM clock pins were left off the tree (cts_pre.tcl). Each SRAM now
# gets a short branch of its own, taken from the ungated trunk of clk where
# the clock arrives early enough. The branch is a chain of buffers at most
# tap_spacing apart along an L-shaped path, which gains time over the tree's
# own levels. The tap is the trunk net that gives the earliest estimated
# SRAM clock, the estimate being one stage delay for each buffer.
set tap_spacing 300.0        ;# um between branch buffers
set tap_stage_delay 0.14     ;# ns for one branch buffer and its wire, slow corner
set tap_master sg13g2_buf_8
set repeater_master sg13g2_buf_16
set tap_max_fanout 8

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

proc ::qff_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
  }
  return ""
}

# Points at equal steps along an L-shaped path, x first (axis 0) or y first
proc ::qff_path_points {from to count first_axis} {
  lassign $from x0 y0
  lassign $to x1 y1
  set step_x [expr {$x1 > $x0 ? 1 : -1}]
  set step_y [expr {$y1 > $y0 ? 1 : -1}]
  set first [expr {$first_axis == 0 ? abs($x1 - $x0) : abs($y1 - $y0)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / double($count)}]
    set rest [expr {max(0.0, $along - $first)}]
    set along [expr {min($along, $first)}]
    if {$first_axis == 0} {
      lappend points [list [expr {$x0 + $step_x * $along}] [expr {$y0 + $step_y * $rest}]]
    } else {
      lappend points [list [expr {$x0 + $step_x * $rest}] [expr {$y0 + $step_y * $along}]]
    }
  }
  return $points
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

  set best ""
  foreach entry $trunk {
    lassign $entry net driver x y
    if {[llength [$net getITerms]] > $tap_max_fanout} { continue }
    set arrival [::qff_latency [get_pins [$driver getName]/X] slow]
    if {$arrival eq ""} { continue }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set stages [expr {1 + int(ceil($distance / $tap_spacing))}]
    set estimate [expr {$arrival + $stages * $tap_stage_delay}]
    if {$best eq "" || $estimate < [lindex $best 0]} {
      set best [list $estimate $net $driver $x $y $stages $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "No trunk net can take a branch to $name"
  }
  lassign $best estimate tap_net driver tap_x tap_y stages arrival

  # The last buffer stands just outside the SRAM's pin edge
  set box [$sram getBBox]
  set outward [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? -1 : 1}]
  set end_y [expr {$pin_y + $outward * round(8 * $dbu)}]

  # The L-shaped path that crosses fewer SRAMs
  set fewest ""
  foreach axis {0 1} {
    set points [::qff_path_points [list $tap_x $tap_y] [list $pin_x $end_y] [expr {$stages - 1}] $axis]
    set blocked 0
    foreach point $points {
      if {[::qff_blocked {*}$point $sram_boxes] ne ""} { incr blocked }
    }
    if {$fewest eq "" || $blocked < [lindex $fewest 0]} { set fewest [list $blocked $points] }
  }
  set points [concat [list [list $tap_x $tap_y]] [lindex $fewest 1]]

  set input_net $tap_net
  set stage 0
  foreach point $points {
    lassign [::qff_clear_point $point $sram_boxes] x y
    set master [[ord::get_db] findMaster [expr {$stage == 0 ? $tap_master : $repeater_master}]]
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

  puts $report [format "%-55s tap %-40s trunk %.3f ns, %d buffers, estimate %.3f ns, registers from %.3f ns" \
    $name [$driver getName] $arrival $stage $estimate $earliest]
  incr index
}
close $report
odb::dbNet_destroy $detached
global_connect
utl::info FLW 983 "$index SRAM clock branches built"
