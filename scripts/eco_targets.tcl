set root [file normalize [file join [file dirname [info script]] ..]]
set database $root/build/eco/6_final.odb
if {[info exists ::env(ECO_DB)]} { set database $::env(ECO_DB) }
set limit 8.0
if {[info exists ::env(ECO_HOLD_SHARE_MAX)]} { set limit $::env(ECO_HOLD_SHARE_MAX) }

if {![file exists $database]} {
  puts "FAIL ECO database '$database' missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Targets of [file normalize $database]"

# HOLD BUFFERS
# The resizer names every buffer it adds for hold hold<n>, in the base's
# repair and in the ECO's. Fill, antenna diodes and SRAMs are left out of the
# cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < $limit}]
puts [format "%-4s hold buffers %.2f%% of the cell area (%d cells, %.0f of %.0f um2), target under %s%%" \
  [expr {$ok ? "ok" : "FAIL"}] $share $hold_count $hold_area $cell_area $limit]

# ECO RULES
# The ECO's report beside the database says whether its last extraction met
# the second stepping's rules, the clock nets' wires among them.
set report [file join [file dirname $database] eco_report.txt]
set rules_line ""
set wires_line ""
if {[file exists $report]} {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^rounds run: \d+, rules met on the last extraction: (yes|no)$} $line]} { set rules_line $line }
    if {[regexp {^round \d+: clock nets whose wires differ from the base's: (\d+)} $line -> count]} { set wires_line $count }
  }
  close $stream
}
if {$rules_line eq ""} {
  puts "FAIL ECO rules: no verdict line in '$report'"
  set ok 0
} else {
  set met [string match "*: yes" $rules_line]
  set wires [expr {$wires_line eq "" ? "not reported" : "$wires_line nets"}]
  puts [format "%-4s ECO rules on the last extraction (%s); clock nets whose wires differ from the base's: %s" \
    [expr {$met ? "ok" : "FAIL"}] $rules_line $wires]
  if {!$met} { set ok 0 }
}
exit [expr {!$ok}]
