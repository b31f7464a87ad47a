set root [file normalize [file join [file dirname [info script]] ..]]
set base_db $root/build/flow/results/ihp-sg13g2/naivasha_qff/base/6_final.odb
if {[info exists ::env(ECO_BASE_DB)]} { set base_db $::env(ECO_BASE_DB) }
set out $root/build/eco
if {[info exists ::env(ECO_OUT)]} { set out $::env(ECO_OUT) }
file mkdir $out
set report [open $out/eco_report.txt w]

proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}

# Worst slack and total negative slack of each corner
proc timing_summary {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {kind side} {setup max hold min} {
      note [format "%s %s: worst %.3f ns, total %.3f ns" $kind $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}

# Pins over their slew limit at one corner; the report goes to a file
proc slew_pins {corner file} {
  report_check_types -scenes $corner -max_slew -violators -format end > $file
  set stream [open $file]
  set pins [regexp -all -line {\(VIOLATED\)$} [read $stream]]
  close $stream
  return $pins
}

# CORNERS AND DATABASE
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $base_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "base database: $base_db"

# PARASITICS
# One extraction, copied for each corner with the sign-off's capacitance
# factor. The copies are read after the placement estimate below.
source $root/flow/scripts/layer_rc.tcl
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::out/$name.spef
  foreach corner {slow fast} {
    qff_corner_spef $::out/$name.spef $corner $::out/${name}_$corner.spef
  }
}
extract base

# BASE STATE
set base_cells {}
set base_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} { continue }
  incr base_count
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set base_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set base_pins [$net getName] [net_pins $net]
}

# FILLERS
remove_fillers

# ESTIMATES
# Nets that the repair touches are estimated from placement, all others keep
# the extraction. The guides stored in the database miss the pins of the
# antenna diodes, so estimates from the global route stop the resizer
# (RSZ-0074); the estimate comes first because it overwrites every net.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/base_$corner.spef
}

# CONSTRAINTS
# Port budgets follow the propagated clocks, so the SDC is read again once
# they propagate.
set sdc $root/eco/naivasha_qff_eco_func.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
read_sdc $sdc

note "\nBEFORE (func, extracted)"
timing_summary
foreach corner {slow fast} {
  note "pins over their slew limit at $corner: [slew_pins $corner $out/base_slew_$corner.txt]"
}

# CLOCK TREE
# Clock nets and the buffers and inverters between them are held. A held
# clock gate would refuse a buffer on its enable (RSZ-3006), so the gates
# are only checked after the repair, with every other cell that drives a
# clock net.
set clock_nets {}
set clock_cells {}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  dict set clock_nets [$net getName] [net_pins $net]
  lappend held_nets [sta::find_net [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}
set_dont_touch $held_nets
set held_cells {}
foreach name [dict keys $clock_cells] {
  set tree_cell 1
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK")} { set tree_cell 0 }
  }
  if {$tree_cell} { lappend held_cells [sta::find_instance $name] }
}
set_dont_touch $held_cells
note "clock nets held: [dict size $clock_nets], clock tree cells held: [llength $held_cells] of [dict size $clock_cells]"

# SLEW
# Antenna diodes count as loads, so some nets read over the Liberty fanout of
# 8 with fewer real loads. Fanout repair put a chain of three buf_2 on one of
# them and cost its path 0.7 ns, so nets whose real loads are within 8 are
# held while repair_design runs.
set diode_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set loads [llength [$net getBTerms]]
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr loads
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} { incr diodes }
  }
  if {$loads > 8 && $loads - $diodes <= 8} {
    lappend diode_nets [sta::find_net [$net getName]]
  }
}
note "nets over fanout 8 only by their antenna diodes: [llength $diode_nets]"
set_dont_touch $diode_nets

# A buf_1 that repair_design put on a reset net came out with 3.5 ns of slew
# once routed, so the weakest buffer is left out. Flops, latches and clock
# gates keep their size, as sinks and gates of the frozen clock tree.
set_dont_use {sg13g2_buf_1 sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1}
repair_design -verbose
unset_dont_touch $diode_nets

# SETUP
repair_timing -setup -setup_margin 0.02 -sequence sizeup -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_vt_swap -verbose

# HOLD
# Scan enable and test mode are released, as in the flow's SDC, so that the
# shift paths get the 60 ps as well; both are static in every mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.02 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TOUCHED CELLS
set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    lappend touched $inst
    continue
  }
  lassign [dict get $base_cells $name] master location orient status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    lappend touched $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# LEGALIZATION
set placed {}
foreach inst $touched {
  dict set placed [$inst getName] [$inst getLocation]
}
detailed_placement
set far 0
set farthest 0.0
dict for {name location} $placed {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] legal_x legal_y
  set distance [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}]
  if {$distance > 20.0} { incr far }
  set farthest [expr {max($farthest, $distance)}]
}
note [format "legalization: %d new or resized cells moved over 20 um, farthest %.1f um" $far $farthest]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [$inst getPlacementStatus] eq "LOCKED"
      && [lindex [dict get $base_cells $name] 3] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set moved 0
set removed 0
dict for {name fields} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![[[ord::get_db] findMaster [lindex $fields 0]] isFiller]} { incr removed }
    continue
  }
  lassign $fields master location orient
  if {$master eq [[$inst getMaster] getName] && ($location ne [$inst getLocation] || $orient ne [$inst getOrient])} {
    incr moved
    lappend touched $inst
  }
}

# CLOCK TREE CHECK
# Clock nets and the cells that drive them, against the base. Diodes that
# antenna repair puts on a clock net are counted, not judged.
proc clock_tree_changes {} {
  global block clock_nets clock_cells base_cells
  set ::clock_diodes 0
  set changed {}
  dict for {name pins} $clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend changed "net $name"
      continue
    }
    set kept {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$pin ni $pins && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr ::clock_diodes
      } else {
        lappend kept $pin
      }
    }
    foreach bterm [$net getBTerms] { lappend kept [$bterm getName] }
    if {[lsort $kept] ne $pins} { lappend changed "net $name" }
  }
  foreach name [dict keys $clock_cells] {
    set inst [$block findInst $name]
    lassign [dict get $base_cells $name] master location
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      lappend changed "cell $name"
    }
  }
  return $changed
}
set changed [clock_tree_changes]
if {[llength $changed]} {
  note "clock tree changed: [join [lrange $changed 0 20] {, }]"
  exit 1
}

# NETS WITH NEW PINS
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}

# GLOBAL ROUTE
# Every signal wire is removed and the whole block is routed again, clock
# nets included. The detailed router could not build on the base's wires: on
# route-03's database it stopped on kept wires with point extensions
# (DRT-1010), and with those routed again its first iteration left 524,411
# violations. The global route starts afresh too, because the incremental one
# that the flow's ECO runs stopped on route-06's database in its 3D maze
# router (GRT-0183, heap underflow) on a net that the repair had added.
set removed_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed_wires
  }
}
set_global_routing_layer_adjustment Metal2 0.25
foreach layer {Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

# The clock tree is released once checked, because repair_antennas stops on a
# held net that needs a diode (ODB-0373).
unset_dont_touch $held_nets
unset_dont_touch $held_cells

# ANTENNAS ON THE GLOBAL ROUTE
# Diodes and jumpers go in on the global route first, as in the flow's ECO,
# with a margin of half the ratio. In a trial on route-06's database without
# them, the rounds after detailed routing found 146, 5 and 2 nets and left 1.
proc antenna_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr count }
  }
  return $count
}

# Every placed cell is locked while repair_antennas legalizes its diodes, so
# that only the diodes move. On the global route its legalization took in
# all cells and moved the clock buffer clkbuf_4_4_0_pclk.
proc repair_antennas_locked {args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas {*}$args
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

set diodes_before [antenna_cells]
repair_antennas_locked -iterations 5 -ratio_margin 50
set global_diodes [expr {[antenna_cells] - $diodes_before}]

set touched_count [expr {$added + $resized + $moved}]
note "\nTOUCHED"
note [format "instances of the base: %d" $base_count]
note [format "added %d, resized %d, moved %d, removed %d: %d touched, %.2f%% of the base" \
  $added $resized $moved $removed $touched_count [expr {100.0 * $touched_count / $base_count}]]
note "nets whose pins changed: [dict size $nets], signal wires removed: $removed_wires"
note "antenna diodes added on the global route: $global_diodes"

# DETAILED ROUTE
# The router stops at the first iteration without violations. In trials on
# route-06's database the first route needed 16 and 22 of them, so up to 30
# are allowed.
set route_args [list -output_drc $out/route_drc.rpt -droute_end_iter 30 -or_seed 1 -verbose 1]
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
note "\nROUTE\nrouter violations: $violations"

# ANTENNA ROUNDS
# A round runs only while antenna nets are left. In the flow's ECO on route-06
# the router's violations stood through every round, so routing again without
# a repair gains nothing. Up to five rounds run. On route-06's database three
# left one clock net at a Metal2 ratio of 203 against 200, and five left the
# same net.
for {set round 1} {$round <= 5} {incr round} {
  set antenna_nets [check_antennas]
  note "round $round: router violations $violations, antenna nets $antenna_nets"
  if {!$antenna_nets} { break }
  repair_antennas_locked -ratio_margin 10
  detailed_route {*}$route_args
  set violations [detailed_route_num_drvs]
}
set antenna_nets [check_antennas -report_file $out/antennas.txt]
note "after the antenna rounds: router violations $violations, antenna nets $antenna_nets"

# Clock tree after the repairs
set changed [clock_tree_changes]
note "antenna diodes added on clock nets: $clock_diodes"
if {[llength $changed]} {
  note "clock tree changed in routing: [join [lrange $changed 0 20] {, }]"
  exit 1
}

# FILL AND WRITE
# The database is written before the extraction, which drops the router's
# patches.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def

# AFTER
extract final
foreach corner {slow fast} {
  read_spef -corner $corner $out/final_$corner.spef
}
note "\nAFTER (func, extracted)"
timing_summary
foreach corner {slow fast} {
  note "pins over their slew limit at $corner: [slew_pins $corner $out/final_slew_$corner.txt]"
}

# Antenna diodes count as added cells too, and cells are counted as moved
# again after the antenna repairs.
set diodes 0
set added_final 0
set moved_final 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} { continue }
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] base_master location orient
    if {$base_master eq [$master getName] && ($location ne [$inst getLocation] || $orient ne [$inst getOrient])} { incr moved_final }
    continue
  }
  incr added_final
  if {[$master getType] eq "CORE_ANTENNACELL"} { incr diodes }
}
set touched_count [expr {$added_final + $resized + $moved_final}]
note [format "with the antenna repairs: added %d (%d antenna diodes), moved %d: %d touched, %.2f%% of the base" \
  $added_final $diodes $moved_final $touched_count [expr {100.0 * $touched_count / $base_count}]]

# Hold buffers are named hold<n> by the resizer.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} { continue }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    if {![dict exists $base_cells [$inst getName]]} { incr hold_added }
  }
}
note [format "hold buffers: %d (%d added), %.0f um2, %.2f%% of %.0f um2 of cells" \
  $hold_count $hold_added $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $report

if {$violations || $antenna_nets} {
  puts "ECO route not clean: $violations router violations, $antenna_nets antenna nets"
  exit 1
}
