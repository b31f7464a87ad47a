# PROCEDURES OF THE TOUCH-UP
# Sourced by touch_up.tcl after eco_procs.tcl, whose notes and helpers they
# use.

# Worst slack (ns) of a corner (slow, fast) and side (max, min)
proc ::qff_wns {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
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
# the next larger cell or a buffer beside it. Where setup at slow is under
# $setup_margin, or hold under $hold_margin, timing is repaired on the same
# parasitics (setup by sizing and pin swaps only, hold by delay cells).
# Only the new and resized cells are legalized, only the nets whose pins
# changed lose their wires, and those are routed again from an incremental
# global route with every other wire kept. Returns the number of cells
# added, resized or moved.
proc ::qff_touch_up {setup_margin hold_margin} {
  set block [ord::get_db_block]
  lassign [qff_touch_pins] macro_pins core_pins
  foreach pin [concat $macro_pins $core_pins] {
    qff_eco_note [format "touch-up: %s at %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
  }
  set setup [qff_wns slow max]
  set hold [expr {min([qff_wns fast min], [qff_wns slow min])}]
  set repair_setup [expr {$setup < $setup_margin}]
  set repair_hold [expr {$hold < $hold_margin}]
  qff_eco_note [format "touch-up: setup %.3f ns at slow (margin %s), hold %.3f ns (margin %s)" \
    $setup $setup_margin $hold $hold_margin]
  if {![llength $macro_pins] && ![llength $core_pins] && !$repair_setup && !$repair_hold} {
    qff_eco_note "touch-up: no input pin at or over $::env(QFF_TOUCH_MACRO_SLEW) ns (SRAM) or $::env(QFF_TOUCH_SLEW) ns (core), setup and hold within their margins"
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
  # Dummy loads of the clock tree (clkload*, whose output drives nothing)
  # over the level are removed: in run ch8-route-07 one at the far end of a
  # leaf net, 250 um east of its buf_16, read 1.503 ns at slow after the
  # ECO's reroute, and a tree buffer is not resized here. The net loses its
  # wire with the touch-up's other changed nets.
  set kept {}
  set removed 0
  foreach pin $core_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set driving 1 }
    }
    if {[string match clkload* [$inst getName]] && !$driving} {
      qff_eco_note "touch-up: clock tree dummy load [$inst getName] removed"
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend kept $pin
    }
  }
  set core_pins $kept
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

  # Timing on the final wires. The ECO repairs setup on the wires of the
  # first route and then routes the whole block again, so some paths come
  # out on other wires: in run route-14 the ECO's reading after its reroute
  # was -0.459 ns on a sequencer's fire-count register whose output net
  # had come out at 0.155 pF into a chain of size-1 gates. Sizing keeps
  # every net; a net that buffering added would have no parasitics until
  # the next round's extraction.
  # Pin swaps are left out where QFF_TOUCH_PIN_SWAP is 0. The read
  # parasitics of a net keep the node of the pin that it drove before a
  # swap, so the repair reads a swapped pin's wire as missing: in run
  # ch8-route-07 the third round's swaps on a sequencer's path to its
  # timeline SRAM's A_WEN read +0.050 ns and the path came back at -0.025
  # ns once routed, as in the round before; resizing one inverter on it
  # instead read +0.049 ns in a scratch session on that final database.
  if {$repair_setup} {
    set swap [expr {$::env(QFF_TOUCH_PIN_SWAP) ? {} : {-skip_pin_swap}}]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose \
      -skip_buffering -skip_buffer_removal -skip_gate_cloning {*}$swap
  }
  # Where sizing leaves setup under the margin, chains of buffers on the
  # failing paths are shortened (qff_shorten_buffer_chains).
  if {$repair_setup && [qff_wns slow max] < $setup_margin} {
    qff_shorten_buffer_chains $setup_margin $::env(QFF_TOUCH_CHAIN_FANOUT) $::env(QFF_TOUCH_CHAIN_REACH)
  }
  if {[expr {min([qff_wns fast min], [qff_wns slow min])}] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -verbose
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
  qff_eco_note "touch-up: cells added, resized or moved [llength $touched], removed $removed; nets routed again [dict size $nets]: [join [dict keys $nets] { }]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_touch.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(QFF_ECO_ROUTE_ITERATIONS) -or_seed $::env(OR_SEED) -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= $::env(QFF_ECO_ANTENNA_ROUNDS)} {incr round} {
    set antenna_nets [check_antennas]
    qff_eco_note "touch-up round $round: routing violations [qff_eco_markers], nets with antenna violations $antenna_nets"
    if {!$antenna_nets} { break }
    repair_antennas -ratio_margin $::env(QFF_ECO_ROUND_ANTENNA_MARGIN) -allow_congestion
    detailed_route {*}$route_args
  }
  filler_placement $::env(QFF_ECO_FILL_CELLS)
  global_connect
  return [expr {[llength $touched] + $removed}]
}

# ANTENNA BUFFERS
# Antenna repair adds diodes, but the router may join a diode to the net only
# through a higher metal, and then the diode does not protect the gate while
# the lower metal is made. In run ch8-route-03 one net (a sequencer's
# row_word0 bit, 500 um from its flop to a decision unit's nand3_1) kept a
# Metal3 ratio of 350 against 200 through three rounds of the ECO and three
# of the touch-up, with eight diodes on it, and again when it alone was
# routed once more. Here each gate pin still over a rule after those rounds
# gets a buffer of $cell beside it that takes it as its only load: the wire
# then ends on the buffer's larger input (sg13g2_buf_8: 0.7254 um2 of gate
# against the nand3_1's 0.2418). Only the new cells are legalized, and only
# the nets whose pins changed are routed again, in rounds while violations
# are left, up to $rounds. Returns the number of buffers added.
proc ::qff_antenna_buffers {cell rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set report $::env(REPORTS_DIR)/6_antenna_buffers_$round.log
    set antenna_nets [check_antennas -report_file $report]
    qff_eco_note "antenna buffers, round $round: nets with antenna violations $antenna_nets"
    if {!$antenna_nets} { break }
    # Gate pins with a violated rule, as the report names them: each pin's
    # layers follow its line, and a broken rule ends in (VIOLATED).
    set violated {}
    set name ""
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*Net:} $line]} { set name "" }
      if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} { continue }
      if {$name ne "" && [string match *(VIOLATED)* $line]} { dict set violated $name 1 }
    }
    close $file
    set iterms {}
    foreach name [dict keys $violated] {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { utl::error FLW 962 "antenna buffers: no instance for pin $name" }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { utl::error FLW 963 "antenna buffers: no pin $name" }
      dict set iterms $name $iterm
    }
    if {![dict size $iterms]} { utl::error FLW 964 "antenna buffers: $antenna_nets nets reported but no pin read from $report" }

    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    global_route -start_incremental
    set nets {}
    dict for {name iterm} $iterms {
      set pin [get_pins $name]
      if {[llength $pin] != 1 || [sta::sta_to_db_pin $pin] ne $iterm} { utl::error FLW 965 "antenna buffers: the timer does not find pin $name" }
      set net [$iterm getNet]
      dict set nets [$net getName] $net
      lassign [[$iterm getInst] getLocation] x y
      incr added
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_antenna_buffer_$added -net_name eco_antenna_net_$added
      # The new net, under the name that the insertion gave it
      set new_net [$iterm getNet]
      dict set nets [$new_net getName] $new_net
      qff_eco_note "antenna buffers: $cell beside [get_full_name $pin] on [$net getName]"
    }
    # Unchanged cells locked while the new ones are legalized
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]} {
        set status [lindex [dict get $before $name] 2]
        if {$status ne "LOCKED" && $status ne "FIRM" && $status ne "COVER"} { $inst setPlacementStatus LOCKED }
      }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]} {
        set status [lindex [dict get $before $name] 2]
        if {[$inst getPlacementStatus] ne $status} { $inst setPlacementStatus $status }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
      -droute_end_iter $::env(QFF_ECO_ROUTE_ITERATIONS) -or_seed $::env(OR_SEED) -verbose 1
    filler_placement $::env(QFF_ECO_FILL_CELLS)
    global_connect
  }
  return $added
}

# BUFFER CHAINS ON FAILING PATHS
# Fanout repair builds its trees as chains where the loads are spread out:
# in run route-14 the last setup violation after sizing was a test-mode reset
# path (rst_n through the synchronizers' bypass and 21 buffers, all of the
# largest size, to a sequencer's reset pins, -0.007 ns), whose last five
# buffers were fanout buffers in a row (fanout 7, 2, 3, 5 and 8), and a
# second repair that might buffer changed nothing. Here, on each path under
# $margin at slow, the last buffer of a run of non-inverting buffers takes
# its input from the earliest buffer of the run that drives fewer than
# $max_fanout loads and stands within $reach um of it, so that the run's
# buffers between them are skipped. The function stays the same, since every
# buffer of the run carries the same signal. Buffers on clock nets are left
# out. The two nets lose their wires
# and are routed again with the touch-up's other nets; their parasitics
# are read again by the next round's extraction. Returns the number of
# buffers moved.
proc ::qff_shorten_buffer_chains {margin max_fanout reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set done {}
  set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  foreach path_end $path_ends {
    # Runs of buffers along the path, as database instances in path order
    set runs {}
    set run {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} { continue }
      if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} { set run {}; continue }
      set name [get_full_name $cell]
      set db_net [[sta::sta_to_db_inst $cell] findITerm X]
      set clock_net [expr {$db_net ne "NULL" && [$db_net getNet] ne "NULL" && [[$db_net getNet] getSigType] eq "CLOCK"}]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]] && ![string match clkbuf_* $name] && !$clock_net} {
        lappend run [sta::sta_to_db_inst $cell]
        if {[llength $run] >= 3} { lappend runs $run }
      } else {
        set run {}
      }
    }
    if {![llength $runs]} { continue }
    # The longest run that ends at the path's last buffer of a run
    set run [lindex $runs end]
    set last [lindex $run end]
    if {[dict exists $done [$last getName]]} { continue }
    dict set done [$last getName] 1
    set input [$last findITerm A]
    if {$input eq "NULL"} { continue }
    lassign [$last getLocation] lx ly
    for {set j 0} {$j < [llength $run] - 2} {incr j} {
      set source [lindex $run $j]
      set output [$source findITerm X]
      if {$output eq "NULL"} { continue }
      set net [$output getNet]
      set loads 0
      foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr loads } }
      if {$loads >= $max_fanout} { continue }
      lassign [$source getLocation] sx sy
      set distance [expr {(abs($sx - $lx) + abs($sy - $ly)) / double($dbu)}]
      if {$distance > $reach} { continue }
      set old_net [$input getNet]
      $input disconnect
      $input connect $net
      incr moved
      qff_eco_note [format "buffer chain: %s now driven by %s (%d buffers skipped, %.0f um away, path slack %.3f ns)" \
        [$last getName] [$source getName] [expr {[llength $run] - 2 - $j}] $distance [get_property $path_end slack]]
      break
    }
  }
  return $moved
}
