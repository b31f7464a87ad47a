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
    repair_antennas -ratio_margin $::env(QFF_ECO_ROUND_ANTENNA_MARGIN) -allow_congestion
    detailed_route {*}$route_args
  }
  filler_placement $::env(QFF_ECO_FILL_CELLS)
  global_connect
  return [llength $touched]
}

# PORT REGISTERS' CLOCK
# Sign-off holds every register on a port path within 0.5 ns of its clock's
# mean register arrival, at each corner (the allowance for a block with
# macros). The mean is that of all the clock's registers, as the SDC's port
# budgets count it (::clock_arrival::measure). Registers on port paths are
# taken here as those whose D pin an input port reaches (scan and reset pins
# left out) and those from whose clock pin an output port is reached. Each
# one that arrives more than $target ns ahead of the mean at slow gets a cell
# of $cells between its leaf net and its clock pin, the next one of the list
# while it is still early. Late ones are only reported. Returns the number
# of cells added.
proc ::qff_port_register_clocks {target cells} {
  ::qff_update_timing
  set block [ord::get_db_block]
  set registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "D"} { continue }
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} { dict set registers [get_full_name $clock_pin] $clock_pin }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "CLK"} { continue }
    dict set registers [get_full_name $pin] $pin
  }
  set added 0
  set index 0
  set dbu [$block getDbUnitsPerMicron]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name latencies means
    if {![dict exists $means slow]} { continue }
    set mean [expr {1e9 * [dict get $means slow]}]
    set clock_pins {}
    dict for {pin corners} $latencies { dict set clock_pins [get_full_name $pin] 1 }
    set early {}
    set late 0
    set worst 0.0
    set count 0
    dict for {pin_name pin} $registers {
      if {![dict exists $clock_pins $pin_name]} { continue }
      set latency [::qff_latency $pin slow]
      if {$latency eq ""} { continue }
      incr count
      set worst [expr {max($worst, abs($latency - $mean))}]
      if {$latency < $mean - $target} { lappend early $pin }
      if {$latency > $mean + $target} { incr late }
    }
    qff_eco_note "port registers of $name: $count on port paths, mean arrival [format %.3f $mean] ns at slow, worst distance [format %.3f $worst] ns; [llength $early] more than $target ns early, $late more than $target ns late"
    foreach pin $early {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      set net [get_nets -of_objects $pin]
      set buffer_name eco_port_clk_[incr index]
      # insert_buffer returns the timer's instance.
      set buffer [insert_buffer -buffer_cell [lindex $cells 0] -net $net -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name eco_port_clk_net_$index]
      if {$buffer eq "NULL" || $buffer eq ""} { utl::error FLW 961 "insert_buffer made no buffer on [get_full_name $pin]" }
      incr added
      set latency ""
      foreach cell_name $cells {
        if {[get_property $buffer ref_name] ne $cell_name} {
          replace_cell $buffer [lindex [get_lib_cells */$cell_name] 0]
        }
        ::qff_update_timing
        set latency [::qff_latency $pin slow]
        if {$latency ne "" && $latency >= $mean - $target} { break }
      }
      qff_eco_note "port register [get_full_name $pin]: [get_property $buffer ref_name] added, arrival now [format %.3f $latency] ns at slow against the mean [format %.3f $mean]"
    }
  }
  return $added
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
