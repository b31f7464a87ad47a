# POST-ROUTE TOUCH-UP
# Sourced at the end of the ECO (eco.tcl) once the block is routed again and
# extracted. The ECO judges slew on the wires of the first route; the reroute
# of the whole block lengthens some nets, and in run route-09 one SRAM input
# (pair 0 channel 1's waveform SRAM A_DIN[9]) came out at 0.710 ns against
# the SRAM's 0.5952 ns at slow, on a write-data net whose driver stands west
# of the SRAM and whose other loads lie north and south of it. Here every
# input pin still near its limit on the new wires is mended where it stands:
# an SRAM input gets a buffer beside the pin, a core pin's driver the next
# larger cell or a buffer beside it. Only the new and resized cells are
# legalized, only the nets whose pins changed lose their wires, and the
# router routes those from an incremental global route while every other
# wire stays as it is.
#
# Variables: QFF_TOUCH_MACRO_SLEW and QFF_TOUCH_SLEW (ns, at slow), the
# ECO's QFF_ECO_SLEW_BUFFER, fill cells and router settings.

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
