# TIMING ECO ON THE ROUTED DATABASE
# Sourced after the finish stage has loaded 5_route.odb (POST_DENSITY_FILL_TCL;
# the block has no density fill). Timing is read on parasitics extracted from
# the routed wires, setup and hold are repaired, only the new and resized
# cells are legalized, the nets that they touch are routed again, and the
# result replaces 6_1_fill.odb, which the final report and the GDS read.
#
# The repair before routing reads global-route or placement parasitics only.
# In the first full pass global route read setup -1.261 ns and hold -0.535 ns
# (slow) and -0.647 ns (fast); the routed wires are what sign-off extracts.
source $::env(QFF_SCRIPTS)/checks.tcl
source $::env(QFF_SCRIPTS)/buffer_chains.tcl
source $::env(QFF_SCRIPTS)/eco_procs.tcl

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/6_eco.txt
set report [open $report_file w]
set ::qff_eco_report $report

# The final stage's variables leave out those of the repair and routing
# stages, so the ECO has its own (config.mk, FINISH).
set fill_cells $::env(QFF_ECO_FILL_CELLS)
set setup_margin $::env(QFF_ECO_SETUP_MARGIN)
set hold_margin $::env(QFF_ECO_HOLD_MARGIN)


remove_fillers
set_propagated_clock [all_clocks]
qff_eco_extract before
# Port budgets follow the mean clock arrival, read again on these parasitics.
set ::clock_tree_built 1
source $::env(QFF_FLOW_SDC)
qff_eco_note "before the ECO (routed, extracted):\n[qff_timing_summary]"

# REPAIR
# Cells and net pins as they stand, to find afterwards what the repair added,
# resized, moved or reconnected.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set pins_before [$net getName] [qff_net_pins $net]
}

# Global route settings of the flow (grt_pre.tcl)
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The incremental global route starts before the repair, whose cell swaps
# report to it: started after, the swaps crashed the router's callback
# (GlobalRouter::addDirtyNet). In this fresh session it routes every net.
global_route -start_incremental

# PORT REGISTERS' CLOCK
# Where QFF_PORT_CLOCK_TARGET is set (ns), port registers that arrive
# further than that ahead of their clock's mean get a cell of
# QFF_PORT_CLOCK_CELLS on their clock pin (qff_port_register_clocks), on
# these routed parasitics and ahead of the repair, which then sees them.
if {[info exists ::env(QFF_PORT_CLOCK_TARGET)]} {
  source $::env(QFF_SCRIPTS)/clock_procs.tcl
  qff_port_register_clocks $::env(QFF_PORT_CLOCK_TARGET) $::env(QFF_PORT_CLOCK_CELLS)
}

# Repair reads the extracted wires; a net that it adds has no parasitics
# until the extraction after routing, so the ECO adds as few nets as it can.
# In run route-02, repair_design on these parasitics put a buf_1 on a reset
# net that came out at 0.56 pF once routed (3.5 ns of slew), and setup fell
# from -1.316 to -2.865 ns. Electrical repair is therefore left out, and the
# setup repair only sizes cells and swaps pins: in a trial of it with
# buffering on global-route parasitics it added one rebuffer cell an
# iteration on a path whose slack stayed at -0.721 ns (buffer_chains.tcl).
# Hold repair adds short delay nets beside their loads.
# Buffer removal and gate cloning are left out as well: buffer removal
# estimates its slews from the global routes, and stopped on a net whose
# route did not reach all its pins (RSZ-0074).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
set chain_cells [qff_remove_buffer_chains 4]

# SLEW BY SIZING
# In run route-06 the sign-off read 98 pins over the 1.2 ns slew limit at
# slow, each on a net of a size-1 gate inside a sequencer or between the
# decision unit and the sequencer (worst 1.46 ns). The driver of every pin
# over QFF_ECO_SLEW_TARGET of its limit is given the next larger cell of its
# kind, in rounds while such pins are left. A driver that is already the
# largest of its kind (a22oi, nand3 and nand4 come in one size) gets a
# buffer beside it; the new net has no extracted parasitics until the
# extraction after routing.
proc ::qff_size_for_slew {target rounds} {
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    set drivers {}
    set over 0
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input"} { continue }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} { continue }
      if {$slew < $target} { continue }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { continue }
      incr over
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
      }
    }
    set changed 0
    set buffered 0
    dict for {name cell} $drivers {
      if {[string match clkbuf_* $name] || [qff_is_macro $cell]} { continue }
      set larger [qff_larger_cell [get_property $cell ref_name]]
      if {$larger ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        incr changed
        continue
      }
      # The largest cell of its kind: a buffer beside it takes the load.
      if {[qff_buffer_driver $cell eco_slew_${round}_$buffered]} {
        incr changed
        incr buffered
      }
    }

    qff_eco_note "slew round $round: $over input pins at or over $target ns, [expr {$changed - $buffered}] drivers resized, $buffered buffered"
    incr resized $changed
    if {!$changed} { break }
  }
  return $resized
}
set slew_target [expr {1.2 * $::env(QFF_ECO_SLEW_TARGET)}]
qff_size_for_slew $slew_target 3

# WEAK DRIVERS ON SETUP PATHS
# Sizing alone left pair 3's timeline write enable at -0.055 ns in run
# route-07, and -0.180 ns after the reroute: on that path a nor3_2 and a
# nand4_1, the largest of their kinds, drove 78 and 53 fF of wire to the
# first repeater (0.64 and 0.83 ns). A driver on a path under the setup
# margin whose output slew exceeds QFF_ECO_WEAK_SLEW and that has no larger
# cell gets a buffer beside it.
set weak {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} { continue }
    if {[qff_is_macro $cell] || [string match clkbuf_* [get_full_name $cell]]} { continue }
    if {[get_property $pin slew_max] <= $::env(QFF_ECO_WEAK_SLEW)} { continue }
    if {[qff_larger_cell [get_property $cell ref_name]] ne ""} { continue }
    dict set weak [get_full_name $cell] $cell
  }
}
set weak_buffers 0
set index 0
dict for {name cell} $weak {
  incr weak_buffers [qff_buffer_driver $cell eco_weak_[incr index]]
}
qff_eco_note "weak drivers on paths under the setup margin: $weak_buffers buffered"
repair_timing -hold -hold_margin $hold_margin -verbose
qff_eco_note "rebuffer cells in chains removed: $chain_cells"

# LEGALIZATION
# Cells that the repair left alone are locked, so only new and resized cells
# move; then each returns to its own status.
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
set removed 0
dict for {name fields} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}

# The wires of each net whose pins were added, resized, moved or reconnected
# are removed, so that the incremental global route gives it a new guide.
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
qff_eco_note "cells added, resized or moved: [llength $touched]; removed: $removed; nets routed again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ALL WIRES ROUTED AGAIN
# The detailed router cannot build on the wires of the first route here. It
# stopped on 64 kept wires that ran to off-grid SRAM or port pins (DRT-1010,
# a non-orthogonal wire, on nets that the ECO had not touched); with those
# routed again too, its first iteration found 640,431 violations over the
# kept wires, and 167,910 when only the ECO's nets kept their guides, against
# 40,416 from bare guides (run route-02). Every signal wire is therefore
# removed, and the whole block is routed again from the guides of the
# incremental global route, which cover every net.
set removed_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed_wires
  }
}
qff_eco_note "signal wires removed before routing: $removed_wires"

# ANTENNAS ON THE GLOBAL ROUTE
# In run route-02, repair on the global route with a ratio margin of 30%
# left 153 antenna violations after detailed routing, and a round of repair
# after it raised the routing violations from 243 to 501. Here the repair
# works on the global route (no wires are left), with a larger margin, and the rounds
# after detailed routing are set by QFF_ECO_ANTENNA_ROUNDS.
# The repair routes the nets of its jumpers and diodes again by its own
# incremental global route. In run route-13 that route stopped the ECO on
# GRT-0232 (congestion) after 20 diodes, where the ECO's own incremental
# route had left no overflow. The repair may therefore leave overflow to
# the detailed router, whose violations the rounds below count and the
# sign-off's DRC checks.
repair_antennas -iterations 5 -ratio_margin $::env(QFF_ECO_ANTENNA_MARGIN) -allow_congestion


# DETAILED ROUTE
# The flow's router settings (config.mk, DETAILED ROUTE), then rounds of
# antenna repair and routing. In run route-04 B the ECO's route reached 0
# violations, and the one antenna round's route then stood at 72 after its
# eighth iteration. A round therefore follows while antenna violations or
# router violations are left, up to QFF_ECO_ANTENNA_ROUNDS; a round with no
# antenna violation only routes again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter $::env(QFF_ECO_ROUTE_ITERATIONS) -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
# In run route-06 the router's 18 violations stood through all three
# rounds while the antenna nets went 102, 7, 1: a round is run only while
# antenna violations are left, and its repair keeps a ratio margin.
for {set round 1} {$round <= $::env(QFF_ECO_ANTENNA_ROUNDS)} {incr round} {
  set antenna_nets [check_antennas]
  set markers [qff_eco_markers]
  qff_eco_note "before round $round: routing violations $markers, nets with antenna violations $antenna_nets"
  if {!$antenna_nets} { break }
  repair_antennas -ratio_margin $::env(QFF_ECO_ROUND_ANTENNA_MARGIN) -allow_congestion
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
set markers [qff_eco_markers]
qff_eco_note "routing violations after the ECO: $markers; nets with antenna violations: $antenna_nets"

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
qff_check_supplies
qff_check_placement

# The database is written before the extraction, which drops the router's
# patches: written after it, a trial database of run route-02 had 9,845
# minimum-area violations on Metal2 to Metal4 at sign-off.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

qff_eco_extract after
qff_eco_note "after the ECO (routed, extracted):\n[qff_timing_summary]"

close $report
set ::qff_eco_report ""
