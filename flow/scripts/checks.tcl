# ORFS sources hooks inside a procedure, so these procedures are declared in
# the global namespace by their full names.

# MACROS
# Every SRAM is placed and fixed inside the core, on the site and row grid,
# as R0 or MX, and at least min_gap um from every other SRAM.
proc ::qff_check_macros {min_gap} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set gap [expr {round($min_gap * $dbu)}]
  set errors 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 910 "$name is not fixed ([$inst getPlacementStatus])"
      incr errors
    }
    if {[$inst getOrient] ni {R0 MX}} {
      utl::warn FLW 911 "$name has orientation [$inst getOrient]"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 912 "$name lies outside the core"
      incr errors
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      utl::warn FLW 913 "$name is off the site and row grid"
      incr errors
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {$dx < $gap && $dy < $gap} {
        utl::warn FLW 914 "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than $min_gap um"
        incr errors
      }
    }
  }

  if {$errors} {
    utl::error FLW 915 "$errors macro placement errors"
  }
  utl::info FLW 916 "[llength $macros] macros placed legally"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net
# passes the grid's connectivity check.
proc ::qff_check_supplies {} {
  set block [ord::get_db_block]
  set errors 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        utl::warn FLW 920 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr errors
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      utl::warn FLW 921 "[$net getName]: $message"
      incr errors
    }
  }
  if {$errors} {
    utl::error FLW 922 "$errors supply connection errors"
  }
}

# PLACEMENT
# check_placement raises an error on any violation.
proc ::qff_check_placement {} {
  if {[catch {check_placement -verbose} message]} {
    utl::error FLW 930 "check_placement: $message"
  }
}

# CONSTRAINTS
# check_setup reports endpoints without a constraint, clocks that reach no
# register, inputs and outputs without a delay, and loops.
proc ::qff_check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set findings [string trim [sta::redirect_string_end]]
  if {$findings ne ""} {
    puts $findings
    utl::error FLW 935 "check_setup is not clean"
  }
}

# TIMING SUMMARY
# Worst and total negative slack of setup and hold at each corner, in ns
proc ::qff_timing_summary {} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {kind side} {setup max hold min} {
      lappend lines [format "%s_%s_wns %.3f" $kind $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      lappend lines [format "%s_%s_tns %.3f" $kind $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  return [join $lines \n]
}
