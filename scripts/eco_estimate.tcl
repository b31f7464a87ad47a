source [file join [file dirname [info script]] check_session.tcl]

set database [pick_database {6_final 5_route 4_cts}]
if {$database eq "" || ![file exists $database]} {
  puts "FAIL no routed or clock-tree database found ('$database')"
  exit 1
}
set hold_uncertainty 0.06
set slew_limit 0.8
set lists $checks_dir/eco_[file rootname [file tail $database]]

# CORNER SESSION
# Writes the violating endpoints and nets of one corner to files, so that the
# estimate counts an endpoint or net missed at both corners once.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  set parasitics [load_corner $corner $database]
  if {!$tree} { check 0 "$corner: [file tail $database] has no clock tree" }
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  set endpoints {}
  set total 0.0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 0 && $slack > -1e20} {
      lappend endpoints [get_full_name $pin]
      set total [expr {$total + $slack}]
    }
  }
  figure [format "%s: %d endpoints below zero hold slack at %.0f ps hold uncertainty, %.3f ns in total (%s)" \
            $corner [llength $endpoints] [expr {$hold_uncertainty * 1000}] $total $parasitics]

  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} { continue }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $slew_limit} {
        lappend nets [$net getName]
        break
      }
    }
  }
  figure [format "%s: %d nets with a transition over %.1f ns" $corner [llength $nets] $slew_limit]

  set file [open ${lists}_$corner.txt w]
  foreach name $endpoints { puts $file "hold $name" }
  foreach name $nets { puts $file "slew $name" }
  close $file
  finish
}

# ESTIMATE
puts "ECO estimate from [file tail $database]"
foreach corner {slow fast} { file delete ${lists}_$corner.txt }
run_corners [info script] $database
set hold {}
set slew {}
foreach corner {slow fast} {
  if {![file exists ${lists}_$corner.txt]} {
    check 0 "$corner: no endpoint list written"
    continue
  }
  set file [open ${lists}_$corner.txt]
  while {[gets $file line] >= 0} {
    lassign $line kind name
    dict set $kind $name 1
  }
  close $file
}

read_db $database
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![physical_only [$inst getMaster]]} { incr instances }
}

# One delay buffer for each hold endpoint and one resize for each slow net
set touched [expr {[dict size $hold] + [dict size $slew]}]
set share [expr {100.0 * $touched / $instances}]
check [expr {$share <= 3.0}] \
  [format "estimate: %d instances touched (%d hold buffers, %d resizes) of %d, %.2f%%, target at most 3%%" \
     $touched [dict size $hold] [dict size $slew] $instances $share]
puts "This is an estimate from the endpoint and net counts, not a repair run."
finish
