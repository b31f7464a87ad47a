source [file join [file dirname [info script]] check_session.tcl]

set database [pick_database {6_final 5_route 4_cts 3_place}]
if {$database eq "" || ![file exists $database]} {
  puts "FAIL database '$database' missing"
  exit 1
}

if {![info exists ::env(CHECK_CORNER)]} {
  puts "Targets of [file tail $database]"

  # FLOORPLAN
  set floorplan_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb} message]} {
    puts "FAIL 2_floorplan.odb unreadable: $message"
    exit 1
  }
  set block [[$floorplan_db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]
  set used 0.0
  set scan_area 0.0
  set tie_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} { continue }
    set area [area_um2 $master $dbu]
    set used [expr {$used + $area}]
    if {[string match sg13g2_sdf* [$master getName]]} { set scan_area [expr {$scan_area + $area}] }
    if {[string match sg13g2_tie* [$master getName]]} { set tie_area [expr {$tie_area + $area}] }
  }
  set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
  check [expr {abs($utilization - 52.0) <= 1.0}] \
    [format "floorplan utilization %.2f%% (%.0f um2 of cells and SRAMs in %.0f um2, scan flops %.0f um2, tie cells %.0f um2), target 52%%" \
       $utilization $used [expr {$core_width * $core_height}] $scan_area $tie_area]
  set aspect [expr {$core_width / $core_height}]
  check [expr {abs($aspect - 1.5) <= 0.02 && $core_width > $core_height}] \
    [format "core aspect ratio %.3f:1 (%.1f x %.1f um), target 1.5:1 with the long side west to east" \
       $aspect $core_width $core_height]

  # PLACED AREA AND HOLD BUFFERS
  # repair_timing names every buffer it adds for hold 'hold<n>'.
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set sram_area 0.0
  set hold_area 0.0
  set hold_count 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} { continue }
    set area [area_um2 $master $dbu]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf_* [$inst getName]]} { incr clock_buffers }
  }
  figure [format "placed utilization %.2f%% (cells %.0f um2, SRAMs %.0f um2)" \
            [expr {100.0 * ($cell_area + $sram_area) / $core_area}] $cell_area $sram_area]
  set share [expr {100.0 * $hold_area / $cell_area}]
  set stage [expr {$clock_buffers ? "" : ", no clock tree and no hold repair yet"}]
  check [expr {$share <= 8.0}] \
    [format "hold buffers %.2f%% of the cell area (%d cells, %.0f um2%s), target at most 8%%" \
       $share $hold_count $hold_area $stage]

  run_corners [info script] $database
  finish
}

# CORNER SESSION
set corner $::env(CHECK_CORNER)
set parasitics [load_corner $corner $database]
set block [ord::get_db_block]

proc ns {seconds} { return [expr {$seconds * 1e9}] }

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Clock arrival at a pin, midway between early and late, in ns.
proc arrival {pin clock} {
  global corner
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} { return "" }
  return [ns [dict get $times $clock $corner]]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {![llength $srams]} { check 0 "$corner: no SRAM in the database" }
set unclocked [expr {$tree ? "" : ", ideal clocks"}]

# SRAM INPUT HOLD
set sram_inputs {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}
foreach sram $srams {
  set worst ""
  set worst_pin ""
  set pins 0
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $sram_inputs { if {[string match $pattern $name]} { set wanted 1 } }
    if {!$wanted || [string match A_BIST* $name]} { continue }
    incr pins
    set slack [get_property [sta::find_pin [$sram getName]/$name] slack_min]
    if {$slack eq "" || abs($slack) > 1e20} { continue }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
  }
  if {$worst eq ""} {
    check 0 "$corner: hold at [$sram getName] not timed ($pins input pins)"
    continue
  }
  check [expr {$tree && $worst >= 0}] \
    [format "%s: worst hold slack %.3f ns at %s/%s over %d inputs (%s%s)" \
       $corner $worst [$sram getName] $worst_pin $pins $parasitics $unclocked]
}

# CLOCKED RESET INTO THE SRAM INPUTS
# The core reset's clocked copy (u_core_srst) clears the registers that reach
# SRAM inputs through their reset pins, so when rst_n asserts, those inputs
# move after a clk edge like data. STA leaves paths through reset pins out
# unless asked, so they are timed here, hold and setup, to every SRAM input.
# The SRAM access enable is low in the cycle in which the clear starts and in
# the cycle before (proved by scripts/reset_gate.sby), so the SRAM edge that
# ends the clear's first cycle starts no access: setup is timed to the edge
# after it, hold to the edge at which the clear starts.
set sta_preset_clear_arcs_enabled 1
set reset_sources [get_cells {u_core_srst/stage2_q*}]
set sram_pins {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $sram_inputs {
      if {[string match $pattern $name] && ![string match A_BIST* $name]} {
        lappend sram_pins [sta::find_pin [$sram getName]/$name]
      }
    }
  }
}
if {![llength $reset_sources] || ![llength $sram_pins]} {
  check 0 "$corner: clocked reset or SRAM inputs not found ([llength $reset_sources] sources, [llength $sram_pins] pins)"
} else {
  set_multicycle_path -setup 2 -from $reset_sources -to $sram_pins
  set_multicycle_path -hold 1 -from $reset_sources -to $sram_pins
  foreach {delay label} {min hold max setup} {
    set paths [find_timing_paths -path_delay $delay -from $reset_sources -to $sram_pins -group_path_count 1]
    if {![llength $paths]} {
      check 0 "$corner: no $label path from the clocked reset to an SRAM input"
      continue
    }
    set path [lindex $paths 0]
    check [expr {$tree && [$path slack] >= 0}] \
      [format "%s: clocked reset to SRAM inputs, worst %s slack %.3f ns at %s (%s%s)" \
         $corner $label [expr {[$path slack] * 1e9}] [get_full_name [$path pin]] $parasitics $unclocked]
  }
}
set sta_preset_clear_arcs_enabled 0

# Clock arrivals before the tree are not latencies, so the remaining targets
# fail until the database has one.
if {!$tree} {
  check 0 "$corner: insertion delay, skew and SRAM clock arrival not measured, ideal clocks"
  finish
}

# INSERTION DELAY AND SKEW
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk pclk} {
  if {![dict exists $latencies $clock]} {
    check 0 "$corner: $clock reaches no register"
    continue
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $corners $corner]} { lappend times [ns [dict get $corners $corner]] }
  }
  set times [lsort -real $times]
  set label [format "%s: %s insertion delay %.3f ns mean, %.3f to %.3f ns, skew %.3f ns over %d flops" \
               $corner $clock [mean $times] [lindex $times 0] [lindex $times end] \
               [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
  figure $label
}

# SRAM CLOCK ARRIVAL
# The registers around an SRAM are those that drive its inputs and those that
# capture its outputs.
foreach sram $srams {
  set name [$sram getName]
  set inputs {}
  set outputs {}
  foreach iterm [$sram getITerms] {
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    if {[$iterm getNet] eq "NULL" || [string match A_BIST* [[$iterm getMTerm] getName]]} { continue }
    if {[$iterm isInputSignal] && ![string match A_CLK [[$iterm getMTerm] getName]]} { lappend inputs $pin }
    if {[$iterm isOutputSignal]} { lappend outputs $pin }
  }
  set registers {}
  foreach pin [concat [get_fanin -to $inputs -flat -startpoints_only] \
                 [get_fanout -from $outputs -flat -endpoints_only]] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set sram_arrival [arrival [sta::find_pin $name/A_CLK] clk]
  set times {}
  foreach register [dict keys $registers] {
    set time [arrival [sta::find_pin $register/CLK] clk]
    if {$time ne ""} { lappend times $time }
  }
  if {$sram_arrival eq "" || ![llength $times]} {
    check 0 "$corner: clock arrival at $name not found ([llength $times] registers)"
    continue
  }
  set margin [expr {[mean $times] - $sram_arrival}]
  set label [format "%s: %s A_CLK at %.3f ns, margin %.3f ns to the mean of %d registers around it, %.3f ns to the earliest" \
               $corner $name $sram_arrival $margin [llength $times] [expr {[tcl::mathfunc::min {*}$times] - $sram_arrival}]]
  if {$corner eq "slow"} {
    check [expr {$margin >= 0.85}] "$label, target at least 0.85 ns"
  } else {
    figure $label
  }
}
finish
