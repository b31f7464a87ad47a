# PROCEDURES OF THE ECO AND ITS TOUCH-UP
# Sourced by eco.tcl and touch_up.tcl once the libraries are read. Notes go
# to the report file open as ::qff_eco_report and to the log.

proc ::qff_eco_note {text} {
  puts $::qff_eco_report $text
  flush $::qff_eco_report
  utl::info FLW 960 $text
}

# PARASITICS
# OpenRCX with the platform's rules and the technology LEF's cut resistance
# (layer_rc.tcl), written once; the slow corner reads it with its
# capacitance times QFF_RC_SCALE_SLOW and the fast corner times
# QFF_RC_SCALE_FAST, by the SPEF's C_UNIT, as the sign-off's parasitics do.
# On run route-03's final database this read setup -0.187 ns and hold
# +0.157 ns at slow and +0.016 ns at fast, the sign-off's figures. Before,
# the extraction ran with the platform's cut resistance of 2 ohm (the LEF's
# is 20) and no corner scaling, and read setup +0.160 ns where the sign-off
# read -0.229 ns (route-04 A).
proc ::qff_eco_extract {name} {
  set spef $::env(RESULTS_DIR)/6_eco_$name.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner [qff_corner_spef $spef $corner $::env(RESULTS_DIR)/6_eco_${name}_$corner.spef]
  }
}

# Pins of a net as instance/pin names and port names, sorted
proc ::qff_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# Next larger cell of the same kind (name stem, drive suffix), DONT_USE left out
proc ::qff_larger_cell {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> stem drive]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet */${stem}_*] {
    set name [get_property $cell name]
    if {![regexp {_([0-9]+)$} $name -> size] || $name ne "${stem}_$size"} { continue }
    if {$name in $::qff_dont_use} { continue }
    if {$size > $drive && ($best eq "" || $size < [lindex $best 0])} { set best [list $size $name] }
  }
  return [lindex $best 1]
}
set ::qff_dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] { lappend ::qff_dont_use [get_property $cell name] }
}
set ::qff_slew_buffered {}

# A buffer beside a driver that takes all its loads, once per driver. The
# driver's net keeps its extracted wire until the extraction after routing.
proc ::qff_buffer_driver {cell name} {
  if {[dict exists $::qff_slew_buffered [get_full_name $cell]]} { return 0 }
  dict set ::qff_slew_buffered [get_full_name $cell] 1
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1} { return 0 }
  set net [get_nets -of_objects $output]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} { return 0 }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -buffer_cell $::env(QFF_ECO_SLEW_BUFFER) -net $net -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_buffer -net_name ${name}_net
  return 1
}

# SRAM inputs have their own limit (0.5952 ns at slow). They are judged on
# the final wires by the touch-up after the reroute (touch_up.tcl); here every
# input pin is judged against the core target. Until run route-09 a branch
# here was meant to buffer SRAM inputs over QFF_ECO_MACRO_SLEW, but it never
# fired: OpenSTA's is_macro property reads 0 for the SRAM instances, so those
# pins were judged against the core target all along. Macros are told from
# the master's block type in the database (qff_is_macro).
proc ::qff_is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Router violations in the ECO's router report
proc ::qff_eco_markers {} {
  set markers 0
  if {[file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
    set file [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $file
  }
  return $markers
}

# TOUCH-UP
# Input pins at or over QFF_TOUCH_MACRO_SLEW (SRAM) or QFF_TOUCH_SLEW (core)
# at slow on the parasitics that are read, as two lists
proc ::qff_touch_pins {} {
  sta::worst_slack_cmd max
  set macro_pins {}
  set core_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} { continue }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { continue }
    if {[qff_is_macro [get_cells -of_objects $pin]]} {
      if {$slew >= $::env(QFF_TOUCH_MACRO_SLEW)} { lappend macro_pins $pin }
    } elseif {$slew >= $::env(QFF_TOUCH_SLEW)} {
      lappend core_pins $pin
    }
  }
  return [list $macro_pins $core_pins]
}

# Each such SRAM input gets a buffer beside the pin, each core pin's driver
# the next larger cell or a buffer beside it; only the new and resized cells
# are legalized, only the nets whose pins changed lose their wires, and those
# are routed again from an incremental global route with every other wire
# kept. Returns the number of cells added, resized or moved.
proc ::qff_touch_up {} {
  set block [ord::get_db_block]
  lassign [qff_touch_pins] macro_pins core_pins
  foreach pin [concat $macro_pins $core_pins] {
    qff_eco_note [format "touch-up: %s at %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
  }
  if {![llength $macro_pins] && ![llength $core_pins]} {
    qff_eco_note "touch-up: no input pin at or over $::env(QFF_TOUCH_MACRO_SLEW) ns (SRAM) or $::env(QFF_TOUCH_SLEW) ns (core)"
    return 0
  }

  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    dict set pins_before [$net getName] [qff_net_pins $net]
  }
  global_route -start_incremental

  # SRAM inputs: a buffer beside the pin, on the SRAM's edge that the pin
  # is nearer to (eco.tcl, SLEW BY SIZING)
  set index 0
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $macro_pins {
    set net [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 3 * $dbu : [$box yMax] + 3 * $dbu}]
    insert_buffer -buffer_cell $::env(QFF_ECO_SLEW_BUFFER) -net $net -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_touch_sram_[incr index] -net_name eco_touch_sram_net_$index
  }
  # Core pins: the driver's next larger cell, or a buffer beside it
  set drivers {}
  foreach pin $core_pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
  }
  dict for {name cell} $drivers {
    if {[string match clkbuf_* $name] || [qff_is_macro $cell]} { continue }
    set larger [qff_larger_cell [get_property $cell ref_name]]
    if {$larger ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
    } else {
      qff_buffer_driver $cell eco_touch_[incr index]
    }
  }

  # Unchanged cells locked while the new and resized ones are legalized
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location status
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        if {$status ne "LOCKED" && $status ne "FIRM" && $status ne "COVER"} { $inst setPlacementStatus LOCKED }
        continue
      }
    }
    lappend touched $inst
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      set status [lindex [dict get $before $name] 2]
      if {[$inst getPlacementStatus] ne $status} { $inst setPlacementStatus $status }
    }
  }

  # Only the nets whose pins were added, resized, moved or reconnected lose
  # their wires.
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      dict set nets [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [qff_net_pins $net]} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  qff_eco_note "touch-up: cells added, resized or moved [llength $touched]; nets routed again [dict size $nets]: [join [dict keys $nets] { }]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_touch.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(QFF_ECO_ROUTE_ITERATIONS) -or_seed $::env(OR_SEED) -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= $::env(QFF_ECO_ANTENNA_ROUNDS)} {incr round} {
    set antenna_nets [check_antennas]
    qff_eco_note "touch-up round $round: routing violations [qff_eco_markers], nets with antenna violations $antenna_nets"
    if {!$antenna_nets} { break }
    repair_antennas -ratio_margin $::env(QFF_ECO_ROUND_ANTENNA_MARGIN)
    detailed_route {*}$route_args
  }
  filler_placement $::env(QFF_ECO_FILL_CELLS)
  global_connect
  return [llength $touched]
}
