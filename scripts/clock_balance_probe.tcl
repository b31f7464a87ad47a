# What balancing the west column's clock would cost: a report, not a check
# with a limit, and no change of the database.
#
# On the final database at one corner (CLOCK_CORNER, slow unless set),
# extracted, one corner a session: each band's west-column registers are
# clocked later, in the timing graph only, by the difference between the
# mean clock arrival of that band's other registers and the west column's
# mean (times PROBE_SCALE, 1 unless set). The shift is assigned to the net
# arc into each west register's clock pin (its extracted wire delay plus the
# shift). Setup and hold are reported before and after: worst slack, the
# number of endpoints under zero and the worst endpoints of each clock.
# Output to CLOCK_PROBE_OUT or build/checks*/clock_balance_CORNER.txt.
source [file join [file dirname [info script]] check_session.tcl]
source $root/flow/scripts/clock_procs.tcl
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set scale [expr {[info exists ::env(PROBE_SCALE)] ? $::env(PROBE_SCALE) : 1.0}]
set database [pick_database {6_final}]
if {$database eq "" || ![file exists $database]} {
  puts "FAIL database '$database' missing"
  exit 1
}
set out [expr {[info exists ::env(CLOCK_PROBE_OUT)] ? $::env(CLOCK_PROBE_OUT) : "$checks_dir/clock_balance_$corner.txt"}]
file mkdir [file dirname $out]
set parasitics [load_corner $corner $database]
if {!$tree} {
  puts "FAIL $database has no clock tree"
  exit 1
}
set block [ord::get_db_block]
set lines [list "database $database" "corner $corner, parasitics: $parasitics, shift scale $scale"]

# Bands and columns as scripts/clock_bands.tcl finds them
set all [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $all clk]} {
  puts "FAIL no register latency of clk"
  exit 1
}
set core [$block getCoreArea]
set bands 0
set sram_left [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {[string match *u_timeline/* [$inst getName]]} { incr bands }
  set sram_left [expr {min($sram_left, [[$inst getBBox] xMin])}]
}
if {!$bands} {
  puts "FAIL no timeline SRAM found, so no bands"
  exit 1
}
set band_height [expr {[$core dy] / double($bands)}]
set west {}
set groups {}
dict for {pin corners} [dict get $all clk] {
  if {![dict exists $corners $corner]} { continue }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set band [expr {min($bands - 1, int(([$core yMax] - $y) / $band_height))}]
  set column [expr {$x < $sram_left ? "west" : "other"}]
  set arrival [expr {1e9 * [dict get $corners $corner]}]
  dict lappend groups "$band $column" $arrival
  if {$column eq "west"} { lappend west [list $pin $band $arrival] }
}
for {set b 0} {$b < $bands} {incr b} {
  foreach column {west other} {
    if {![dict exists $groups "$b $column"]} {
      puts "FAIL band $b has no $column registers"
      exit 1
    }
    set values [dict get $groups "$b $column"]
    set mean($column) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set shift($b) [expr {$scale * ($mean(other) - $mean(west))}]
  lappend lines [format "band %d: west mean %.3f ns, other columns' mean %.3f ns, shift %.3f ns" \
    $b $mean(west) $mean(other) $shift($b)]
}

proc summary {label} {
  global lines
  ::qff_update_timing
  set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0.0]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0.0]]
  lappend lines [format "%s: setup worst %.3f ns, %d endpoints under 0; hold worst %.3f ns, %d endpoints under 0" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold]
  foreach kind {max min} {
    set report [sta::capture_report_checks $kind]
    foreach line $report { lappend lines "  $line" }
  }
}

# The worst paths of clk that end under zero (at most eight), each with its
# startpoint, from report_checks
proc sta::capture_report_checks {kind} {
  sta::redirect_string_begin
  report_checks -path_delay $kind -group_path_count 8 -format full -slack_max 0.0 -digits 3
  set text [sta::redirect_string_end]
  return [regexp -all -inline -line {^(?:Startpoint|Endpoint|Path Group):.*$|^ *-?[0-9.]+ +slack .*$} $text]
}

summary before
set count 0
foreach item $west {
  lassign $item pin band arrival
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} { set driver $other }
  }
  if {$driver eq ""} {
    puts "FAIL no driver of [get_full_name $pin]"
    exit 1
  }
  set wire [expr {$arrival - [::qff_latency $driver $corner]}]
  set_assigned_delay -net -from $driver -to $pin [expr {$wire + $shift($band)}]
  incr count
}
lappend lines "shifted $count west registers' clock pins"
summary after

set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "written to $out"
