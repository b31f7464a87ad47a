source [file join [file dirname [info script]] check_session.tcl]

# Worst setup paths at slow by class: the read register to the output
# register, the broadcast to the receive ranks, the sequencer to the SRAM
# inputs, the APB bridge and the rest. Each class gives its count among the
# worst endpoints, its worst slack and the geometry of its worst path.
set database [pick_database {6_final 5_route 4_cts 3_place}]
if {$database eq "" || ![file exists $database]} {
  puts "FAIL database '$database' missing"
  exit 1
}
set endpoints [expr {[info exists ::env(PATH_CLASS_ENDPOINTS)] ? $::env(PATH_CLASS_ENDPOINTS) : 5000}]
set out [expr {[info exists ::env(PATH_CLASS_OUT)] ? $::env(PATH_CLASS_OUT) : "$root/build/checks/path_classes_[file rootname [file tail $database]].txt"}]
file mkdir [file dirname $out]

set parasitics [load_corner slow $database]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc class_of {start end} {
  if {[regexp {/RESET_B$} $end]} { return reset }
  if {[regexp {u_playback/read_(q|data)} $start] && [regexp {u_playback/} $end]} { return read_to_output }
  if {[regexp {^u_broadcast/} $start] && [regexp {^g_pair} $end]} { return broadcast_to_receive }
  if {[regexp {/u_macro/A_(ADDR|DIN|WEN|MEN|REN|BM)} $end]} {
    if {[regexp {u_sequencer/} $start]} { return sequencer_to_sram }
    return other_to_sram
  }
  if {[regexp {/u_macro/A_DOUT} $start]} { return sram_read }
  if {[regexp {^u_apb/} $start]} { return apb }
  return other
}

proc location {pin} {
  global dbu
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Columns by x, from the SRAMs' edges
set sram_left 1e9
set sram_right 0
set channel_left 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set sram_left [expr {min($sram_left, [$box xMin] / double($dbu))}]
  set sram_right [expr {max($sram_right, [$box xMax] / double($dbu))}]
  if {![string match *u_timeline/* [$inst getName]]} { set channel_left [expr {min($channel_left, [$box xMin] / double($dbu))}] }
}
proc column_of {at} {
  global sram_left sram_right channel_left
  set x [lindex $at 0]
  return [expr {$x < $sram_left ? "west" : ($x < $channel_left ? "timeline" : ($x < $sram_right ? "waveform" : "datapath"))}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# WORST ENDPOINTS
set path_ends [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack]
set count {}
set worst {}
set by_columns {}
set column_count {}
set report [open $out w]
puts $report "Setup paths at slow by class, [file tail $database] ($parasitics), worst $endpoints endpoints"
foreach path_end $path_ends {
  # The path's pins run from the endpoint back to the clock source, and its
  # data part ends at the launching register's clock pin.
  set pins {}
  foreach pin [[$path_end path] pins] {
    lappend pins $pin
    if {[regexp {/(CLK|A_CLK|GATE)$} [get_full_name $pin]]} { break }
  }
  set pins [lreverse $pins]
  set start_pin [lindex $pins 0]
  set end_pin [lindex $pins end]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set class [class_of $start $end]
  dict incr count $class
  set columns "[column_of [location $start_pin]] -> [column_of [location $end_pin]]"
  if {![dict exists $by_columns $columns]} { dict set by_columns $columns [list [$path_end slack] $start $end] }
  dict incr column_count $columns
  if {[dict exists $worst $class]} { continue }
  set length 0.0
  set previous [location $start_pin]
  foreach pin [lrange $pins 1 end] {
    set here [location $pin]
    set length [expr {$length + [distance $previous $here]}]
    set previous $here
  }
  set start_at [location $start_pin]
  set end_at [location $end_pin]
  dict set worst $class [list [$path_end slack] $start $end $start_at $end_at [distance $start_at $end_at] $length [llength $pins]]
}

puts $report [format "%-22s %6s %9s %9s %9s  %s" class count slack_ns direct_um path_um "start -> end"]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end start_at end_at direct length pins
  puts $report [format "%-22s %6d %9.3f %9.0f %9.0f  %s (%.0f, %.0f) -> %s (%.0f, %.0f)" $class [dict get $count $class] \
    [expr {$slack * 1e9}] $direct $length $start {*}$start_at $end {*}$end_at]
}
puts $report "\nBy the columns of start and end"
puts $report [format "%-22s %6s %9s  %s" columns count slack_ns "start -> end"]
foreach columns [lsort [dict keys $by_columns]] {
  lassign [dict get $by_columns $columns] slack start end
  puts $report [format "%-22s %6d %9.3f  %s -> %s" $columns [dict get $column_count $columns] [expr {$slack * 1e9}] $start $end]
}
close $report

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} { set found [get_ports $name] }
  return $found
}

# WORST PATH OF EACH CLASS
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end
  set report [open $out a]
  puts $report "\nWorst path of class $class"
  close $report
  report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] -fields {cap slew fanout} -digits 3 >> $out
}
puts [exec cat $out]
