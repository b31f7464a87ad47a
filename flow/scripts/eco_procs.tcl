# PROCEDURES OF THE ECO AND ITS TOUCH-UP
# Sourced by eco.tcl and touch_up.tcl once the libraries are read (the
# touch-up's own procedures are in touch_procs.tcl). Notes go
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
