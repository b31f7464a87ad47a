# Arrivals are brought up to date once before a batch of queries. In the
# flow's sessions each worst slack query walks the whole graph again.
proc ::qff_update_timing {} {
  sta::worst_slack_cmd max
}

# Clock arrival in ns at a pin for a rising clock edge, midway between the
# early and the late arrival, as sign-off measures it. Empty where no clock
# arrives. Needs the SDC's helper procs (/opt/signoff/sdc.tcl).
proc ::qff_latency {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  foreach {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [expr {1e9 * [dict get $corners $corner]}]
    }
  }
  return ""
}

# Clock pins of the registers that drive an SRAM's inputs or capture its outputs
proc ::qff_sram_registers {name} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} { continue }
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin }
    if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
  }
  set clock_pins {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} { dict set clock_pins [get_full_name $pin] $pin }
  }
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $inst/CLK]
    if {[llength $clock_pin]} { dict set clock_pins $inst/CLK $clock_pin }
  }
  return [dict values $clock_pins]
}

# {corner {sram_latency register_latency margin}} for each SRAM, margin being
# the earliest register clock less the SRAM's own, in ns
proc ::qff_sram_margins {} {
  ::qff_update_timing
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set sram_pin [get_pins $name/A_CLK]
    set registers [::qff_sram_registers $name]
    foreach corner {slow fast} {
      set sram [::qff_latency $sram_pin $corner]
      set earliest ""
      foreach pin $registers {
        set latency [::qff_latency $pin $corner]
        if {$latency ne "" && ($earliest eq "" || $latency < $earliest)} { set earliest $latency }
      }
      if {$sram eq "" || $earliest eq ""} {
        dict set result $name $corner [list $sram $earliest ""]
      } else {
        dict set result $name $corner [list $sram $earliest [expr {$earliest - $sram}]]
      }
    }
  }
  return $result
}

# Register clock latencies of one clock: {corner {min mean max count}}
proc ::qff_register_latencies {clock_name} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set result {}
  if {![dict exists $all $clock_name]} { return $result }
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} [dict get $all $clock_name] {
      if {[dict exists $corners $corner]} { lappend values [expr {1e9 * [dict get $corners $corner]}] }
    }
    if {![llength $values]} { continue }
    dict set result $corner [list [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $result
}
