# SECOND STEPPING TIMING ECO
# On the base's routed database (ECO_BASE_DB): the aging rules' 60 ps of hold
# uncertainty and 0.8 ns slew limit on core nets (naivasha_qff_eco_func.sdc)
# are repaired with the clock tree held, on parasitics extracted from the
# base's wires with the sign-off's corner factors. Only new and resized cells
# are legalized, and only the nets that they touch are routed again; every
# other wire of the base stays. Rounds of repair, routing and extraction run
# until the extracted database meets the rules (ECO_ROUNDS). The database,
# its DEF and eco_report.txt go to ECO_OUT.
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
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
# Four rounds: in run eco-03 four APB pins read 0.81 ns against 0.8 ns
# after the third round, which had mended the pins that the second left.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
note "base database: $base_db"

# PARASITICS
# Wire and cut values of the flow (layer_rc.tcl) for the estimates. The
# extraction runs in a session of its own (extract.tcl) on a written
# database, because it drops the router's patches from the wires it reads,
# and this session goes on routing; its SPEF is copied for each corner with
# the sign-off's capacitance factor and read.
source $root/flow/scripts/layer_rc.tcl
proc extract {name db} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $::out/$name.spef
  exec openroad -no_init -no_splash -exit -threads $::threads $::root/eco/extract.tcl \
    > $::out/extract_$name.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner [qff_corner_spef $::out/$name.spef $corner $::out/${name}_$corner.spef]
  }
}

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

# FILLERS
remove_fillers

# ESTIMATES
# Nets that the repair adds or changes are estimated from placement, all
# others keep the extraction. The estimate comes first because it
# overwrites every net.
estimate_parasitics -placement
extract base $base_db

# CONSTRAINTS
# Port budgets follow the propagated clocks, so the SDC is read again once
# they propagate.
set sdc $root/eco/naivasha_qff_eco_func.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
read_sdc $sdc

# Pins over their slew limit, endpoints under zero setup and hold slack
proc measure {title} {
  note "\n$title"
  timing_summary
  set clean 1
  foreach corner {slow fast} {
    set pins [slew_pins $corner $::out/[string map {" " _} [string tolower $title]]_slew_$corner.txt]
    note "pins over their slew limit at $corner: $pins"
    if {$pins} { set clean 0 }
    set scene [sta::find_scene $corner]
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0} { set clean 0 }
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 0} { set clean 0 }
  return $clean
}
measure "BEFORE (func, extracted)"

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
set held_cells {}
foreach name [dict keys $clock_cells] {
  set tree_cell 1
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK")} { set tree_cell 0 }
  }
  if {$tree_cell} { lappend held_cells [sta::find_instance $name] }
}
proc hold_clock_tree {} {
  set_dont_touch $::held_nets
  set_dont_touch $::held_cells
}
# repair_antennas stops on a held net that needs a diode (ODB-0373), so the
# tree is released while it runs.
proc release_clock_tree {} {
  unset_dont_touch $::held_nets
  unset_dont_touch $::held_cells
}
set held_cell_names {}
foreach cell $held_cells { lappend held_cell_names [get_full_name $cell] }
hold_clock_tree
note "clock nets held: [dict size $clock_nets], clock tree cells held: [llength $held_cells] of [dict size $clock_cells]"

# CLOCK NET WIRES
# The detailed router rips up a kept net where it repairs a violation and
# routes the piece again inside the net's guides. In this session those
# guides come from the ECO's own global route, which counts the base's wires
# as obstructions and need not follow the net's wires. In run eco-03 a held
# clock net of the base came out of round 1 routed again and longer (0.138
# to 0.531 pF extracted), though no step of the ECO had removed its wires,
# and four leaf buffer inputs of its tree read 1.25 ns at slow. So the guides
# of every clock net are widened, before each detailed route, by the global
# routing cells that its base wires cross, layer by layer (a via's cell on
# both of its layers); a piece that the router routes again can then stay
# on the base's path. After each round the clock nets' wires are compared
# with the base's (segments and vias by layer and position), and each net
# that differs is reported with its wire length before and after: the tree
# is frozen, so a differing clock wire fails the ECO's rules.
# A net's wire as segments and vias: returns {shapes length signature},
# shapes a sorted list of "layer x0 y0 x1 y1" and "via name x y bottom
# top", length in database units, and a signature that does not depend on
# how the wire's paths are split: its wire length on each layer and its
# vias. Rectangles (router patches) are left out.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list {} 0 {}] }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set length 0
  set per_layer {}
  set vias {}
  set layer ""
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} { break }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set next [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $point]} {
        lassign $point x0 y0
        lassign $next x1 y1
        if {$x0 != $x1 || $y0 != $y1} {
          lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
          dict incr per_layer $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
      }
      set point $next
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {![llength $point]} { error "net [$net getName]: a via without a point in its wire" }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend shapes [list via [$via getName] {*}$point $bottom $top]
      lappend vias [list [$via getName] {*}$point]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  set signature {}
  foreach name [lsort [dict keys $per_layer]] { lappend signature $name [dict get $per_layer $name] }
  return [list [lsort $shapes] $length [list $signature [lsort $vias]]]
}
set clock_wires {}
dict for {name pins} $clock_nets {
  dict set clock_wires $name [wire_shapes [$block findNet $name]]
}

# The global routing cells, read once the ECO's global route has made them
proc gcell_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  if {$value < [lindex $lines 0]} { return 0 }
  if {$value >= [lindex $lines end]} { return [expr {$high - 1}] }
  while {$high - $low > 1} {
    set mid [expr {($low + $high) / 2}]
    if {[lindex $lines $mid] <= $value} { set low $mid } else { set high $mid }
  }
  return $low
}
# Box of the global routing cells that a box crosses
proc gcell_box {x0 y0 x1 y1} {
  set i0 [gcell_index $::gcell_x $x0]
  set i1 [gcell_index $::gcell_x $x1]
  set j0 [gcell_index $::gcell_y $y0]
  set j1 [gcell_index $::gcell_y $y1]
  return [list [lindex $::gcell_x $i0] [lindex $::gcell_y $j0] [lindex $::gcell_x [expr {$i1 + 1}]] [lindex $::gcell_y [expr {$j1 + 1}]]]
}
# Guide boxes {layer via_layer x0 y0 x1 y1} of each clock net's base wire
proc clock_wire_boxes {} {
  global block
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "no global routing grid to widen the clock nets' guides on" }
  # The last cell of each axis reaches the die's edge.
  set die [$block getDieArea]
  set ::gcell_x [lsort -integer -unique [concat [$grid getGridX] [$die xMax]]]
  set ::gcell_y [lsort -integer -unique [concat [$grid getGridY] [$die yMax]]]
  if {[llength $::gcell_x] < 2 || [llength $::gcell_y] < 2} { error "global routing grid not read" }
  set tech [[ord::get_db] getTech]
  set ::clock_boxes {}
  dict for {name wire} $::clock_wires {
    set boxes {}
    foreach shape [lindex $wire 0] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - - x y bottom top
        # As the global router writes a via's guide: on the lower layer,
        # with the upper one as its via layer
        set cell [gcell_box $x $y $x $y]
        lappend boxes [list [$tech findLayer $bottom] [$tech findLayer $top] {*}$cell] \
          [list [$tech findLayer $top] [$tech findLayer $top] {*}$cell]
      } else {
        lassign $shape layer x0 y0 x1 y1
        lappend boxes [list [$tech findLayer $layer] [$tech findLayer $layer] {*}[gcell_box $x0 $y0 $x1 $y1]]
      }
    }
    dict set ::clock_boxes $name [lsort -unique $boxes]
  }
}
# Adds to each clock net the guides of its base wire that it lacks
proc widen_clock_guides {} {
  global block
  if {![info exists ::clock_boxes]} { clock_wire_boxes }
  set added 0
  set nets 0
  dict for {name boxes} $::clock_boxes {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set have {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict set have [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    set before $added
    foreach box $boxes {
      if {[dict exists $have $box]} { continue }
      lassign $box layer via_layer x0 y0 x1 y1
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      incr added
    }
    if {$added > $before} { incr nets }
  }
  if {$added} { note "clock net guides widened along their base wires: $added guides on $nets nets" }
}
# Whether a clock net has an antenna diode that the ECO added
proc has_eco_diode {net} {
  set pins [dict get $::clock_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && "[$inst getName]/[[$iterm getMTerm] getName]" ni $pins} { return 1 }
  }
  return 0
}
# Clock nets whose wires differ from the base's, in two lists: nets without
# an antenna diode of the ECO, and nets with one, whose wires must reach the
# diode (noted, as clock_tree_changes counts the diodes)
proc clock_wire_changes {} {
  global block dbu
  set changed {}
  set with_diodes {}
  dict for {name wire} $::clock_wires {
    set net [$block findNet $name]
    set now [wire_shapes $net]
    if {[lindex $now 2] eq [lindex $wire 2]} { continue }
    set text [format "%s (%.1f um, base %.1f um)" $name \
      [expr {double([lindex $now 1]) / $dbu}] [expr {double([lindex $wire 1]) / $dbu}]]
    if {[has_eco_diode $net]} { lappend with_diodes $text } else { lappend changed $text }
  }
  return [list $changed $with_diodes]
}
# After every detailed route the clock nets get their base wires back
# (clock_mend.tcl).
source $root/eco/clock_mend.tcl
note "clock net wires read: [dict size $clock_wires] nets"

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

# REPAIR
# A buf_1 that repair_design put on a reset net came out with 3.5 ns of slew
# once routed, so the weakest buffer is left out. Flops, latches and clock
# gates keep their size, as sinks and gates of the frozen clock tree.
set_dont_use {sg13g2_buf_1 sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1}
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set sram_slew [expr {[info exists ::env(ECO_SRAM_SLEW)] ? $::env(ECO_SRAM_SLEW) : 0.55}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.03}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
set mend_from_round [expr {[info exists ::env(ECO_MEND_FROM_ROUND)] ? $::env(ECO_MEND_FROM_ROUND) : 2}]

# SLEW ON THE READ PARASITICS
# repair_design left pins over the limit that the extraction shows: in the
# first trial, 69 pins after the first round, the worst 1.86 ns on scan
# flops' Q nets that run 300 um to a fanout buffer. Each pin still over
# (1 - ECO_SLEW_MARGIN %) of 0.8 ns, or an SRAM input over ECO_SRAM_SLEW,
# is mended where it stands: its driver gets the next larger cell of its
# kind, or, where there is none that may be used (flops keep their size), a
# buf_4 beside it takes its loads; an SRAM input gets a buf_4 beside the pin.
set eco_dont_use {sg13g2_buf_1 sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
proc larger_cell {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> stem drive]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet */${stem}_*] {
    set name [get_property $cell name]
    if {![regexp {_([0-9]+)$} $name -> size] || $name ne "${stem}_$size"} { continue }
    set barred 0
    foreach pattern $::eco_dont_use { if {[string match $pattern $name]} { set barred 1 } }
    if {$barred} { continue }
    if {$size > $drive && ($best eq "" || $size < [lindex $best 0])} { set best [list $size $name] }
  }
  return [lindex $best 1]
}

# Whether an input net of the cell reaches an SRAM pin
proc sram_fed {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { return 1 }
    }
  }
  return 0
}

proc mend_slew {round} {
  global block dbu
  sta::worst_slack_cmd max
  set core_limit [expr {0.8 * (1.0 - $::slew_margin / 100.0)}]
  set sram_pins {}
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { continue }
    set cell [get_cells -of_objects $pin]
    set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    if {$macro} {
      if {[get_property $pin direction] eq "input" && $slew > $::sram_slew} { lappend sram_pins $pin }
      continue
    }
    if {$slew <= $core_limit} { continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} { continue }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $driver
    }
  }
  set resized 0
  set buffered 0
  dict for {name driver} $drivers {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst getName] in $::held_cell_names} { continue }
    set larger [larger_cell [get_property $cell ref_name]]
    # A resized cell's input nets are routed again as well. In run eco-01
    # four SRAM write-data nets, each from a buf_8 to three SRAM pins and a
    # buf_4, were routed again after a change at one of their cells (which
    # one was not kept), and ended in shorts on an SRAM's Metal4 supply
    # pins that the router did not clear. A driver fed by a net that
    # reaches an SRAM pin keeps its size and gets a buffer, which leaves
    # that net as it is.
    if {$larger ne "" && [sram_fed $inst]} { set larger "" }
    if {$larger ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
      incr resized
      continue
    }
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} { continue }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_${round}_[incr buffered] -net_name eco_slew_net_${round}_$buffered
  }
  foreach pin $sram_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 3 * $dbu : [$box yMax] + 3 * $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_sram_${round}_[incr buffered] -net_name eco_sram_net_${round}_$buffered
  }
  note "round $round: slew mended on the read parasitics: $resized drivers resized, $buffered buffers ([llength $sram_pins] at SRAM inputs)"
}

proc repair {round} {
  global block
  # Antenna diodes count as loads, so some nets read over the Liberty fanout
  # of 8 with fewer real loads. Fanout repair put a chain of three buf_2 on
  # one of them and cost its path 0.7 ns, so nets whose real loads are
  # within 8 are held while repair_design runs.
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
  # Mended first, while every unchanged net's slew is the extraction's.
  # After repair_design the nets that it had looked at read its estimates:
  # mended after it, the first round on route-10's base changed 16 drivers,
  # while the trial's first round had left 69 pins over the limit once
  # routed and extracted. The first round leaves the mending out
  # (ECO_MEND_FROM_ROUND, 2): in run eco-01 it mended 411 drivers of the
  # base's 847 pins over the limit, and the router took 30 iterations to 6
  # violations where the trial's round of repair_design alone (405 cells)
  # routed clean in 14. From the second round it mends what repair_design
  # left, on the extraction of the routed first round.
  if {$round >= $::mend_from_round} { mend_slew $round }
  if {[llength $diode_nets]} { set_dont_touch $diode_nets }
  repair_design -slew_margin $::slew_margin -verbose
  if {[llength $diode_nets]} { unset_dont_touch $diode_nets }

  # Setup by upsizing alone
  repair_timing -setup -setup_margin $::setup_margin -sequence sizeup -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_vt_swap -verbose

  # Hold. Scan enable and test mode are released, as in the flow's SDC, so
  # that the shift paths get the 60 ps as well; both are static in every
  # mode.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $::hold_margin -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Cells and net pins as they stand before a round
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    dict set pins [$net getName] [net_pins $net]
  }
  return [list $cells $pins]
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

# GUIDES MARKED CONGESTED
# The global router counts the base's wires as obstructions, so a gcell
# beside an SRAM's pins or a dense register row can read full where the
# detailed router, which sees the shapes, finds room. Where the antenna
# repair's incremental route met such overflow it marked the guides of the
# nets concerned congested, and the detailed router refused them all
# (DRT-0352, run ch8-eco-03, after the first round's route had come out
# clean). With ECO_GRT_ALLOW_CONGESTION the guides are written again
# unmarked, same boxes and layers, and the detailed router's own checks
# decide.
proc unmark_congested_guides {} {
  set count 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    set marked {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} { lappend marked $guide }
    }
    if {![llength $marked]} { continue }
    incr nets
    foreach guide $marked {
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  if {$count} { note "guides marked congested written again unmarked: $count of $nets nets" }
}

# DETAILED ROUTE WITH KEPT WIRES
# The router stops with DRT-1231 when a pin of a cell that the ECO left alone
# has no access point next to the new cells; on route-10's base a round with
# antenna diodes placed on the global route stopped so on 5 to 9 pins at a
# time, one of them a clock buffer's output. The wires of those pins' nets
# are removed as well, and the router runs again from the guides (up to five
# times). The pins are read from the ECO's log (ECO_LOG), since the error
# carries only its number.
proc route_kept {route_args} {
  global block
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {[info exists ::env(ECO_GRT_ALLOW_CONGESTION)] && $::env(ECO_GRT_ALLOW_CONGESTION)} {
      unmark_congested_guides
    }
    widen_clock_guides
    set start [file size $::env(ECO_LOG)]
    if {![catch {detailed_route {*}$route_args} message]} { return }
    if {![string match *DRT-1231* $message]} { error $message $::errorInfo }
    set log [open $::env(ECO_LOG)]
    seek $log $start
    set text [read $log]
    close $log
    set nets {}
    foreach {line pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
      # The database keeps the names' escapes (g_pair\[0\] and \/ inside a
      # clock buffer's name), so the pin is split at the last bare slash.
      if {![regexp {^(.*[^\\])/([^/]+)$} $pin -> inst_name mterm]} { error "DRT-1231 on $pin, not read" }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {"\\" ""} $inst_name]] }
      if {$inst eq "NULL"} { error "DRT-1231 on $pin, an instance that is not in the database" }
      set iterm [$inst findITerm $mterm]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    if {![dict size $nets]} { error "DRT-1231 without a pin in the log" }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    note "detailed route stopped on pins without access (DRT-1231), attempt $attempt: wires of [dict size $nets] nets removed: [join [dict keys $nets] { }]"
  }
  error "detailed route still stops on DRT-1231 after five attempts"
}

# Violations that the router leaves: the signal nets that the report names
# lose their wires and are routed again from their guides (up to two
# times). In run eco-01, 15 shorts of four nets stood through the last 13
# iterations of an antenna pass. The nets of every standard cell within
# ECO_CLEAN_MARGIN um of a violation (none by default) lose their wires as
# well, the margin doubled on the second attempt; the clock nets among them
# keep theirs. In run ch8-eco-02 two Metal2 shorts at the north-east corner
# of a waveform SRAM, between two of its outputs, a shared tie net and a
# buffer's input, came back as 25 and then 5 when only the named nets were
# routed again, beside a register and a tie cell that sit over the SRAM's
# output pins.
proc route_clean {route_args} {
  global block dbu
  route_kept $route_args
  set ::violations [detailed_route_num_drvs]
  set margin [expr {[info exists ::env(ECO_CLEAN_MARGIN)] ? $::env(ECO_CLEAN_MARGIN) : 0}]
  for {set attempt 1} {$attempt <= 2 && $::violations} {incr attempt} {
    set stream [open $::out/route_drc.rpt]
    set text [read $stream]
    close $stream
    set nets {}
    foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {"\\" ""} $name]] }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
      dict set nets [$net getName] $net
    }
    if {![dict size $nets]} { break }
    set named [dict size $nets]
    if {$margin > 0} {
      set reach [expr {round($margin * $attempt * $dbu)}]
      set boxes {}
      foreach {line x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
          [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
      }
      if {![llength $boxes]} { error "router report names nets but no box: $::out/route_drc.rpt not read" }
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} { continue }
        set box [$inst getBBox]
        foreach near $boxes {
          lassign $near x0 y0 x1 y1
          if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} { continue }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
            dict set nets [$net getName] $net
          }
          break
        }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    note "router left $::violations violations, attempt $attempt: wires of [dict size $nets] nets removed ($named named in the report, the rest within [expr {$margin * $attempt}] um): [join [lrange [dict keys $nets] 0 $named-1] { }]"
    route_kept $route_args
    set ::violations [detailed_route_num_drvs]
  }
  # The clock nets' base wires back, and the block checked as a whole; the
  # checker's count replaces the router's.
  mend_clock_wires $route_args
}

# LEGALIZATION AND ROUTING OF A ROUND
# New and resized cells are legalized with every other cell locked. Only
# the nets whose pins were added, resized, moved or reconnected lose their
# wires; the incremental global route gives them guides, and the detailed
# router routes them while every other wire stays. Antenna rounds follow
# while antenna nets are left.
proc place_and_route {round cells pins} {
  global block dbu
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] master location status
      if {$master eq [[$inst getMaster] getName]} {
        if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED }
        continue
      }
    }
    lappend touched $inst
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"
        && [lindex [dict get $cells $name] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  set changed [clock_tree_changes]
  if {[llength $changed]} {
    note "round $round: clock tree changed: [join [lrange $changed 0 20] {, }]"
    exit 1
  }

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
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  note "round $round: cells added or resized [llength $touched], nets routed again [dict size $nets]"
  # With the base's wires counted as obstructions, the derivative's
  # incremental route met overflow and rerouted, in four passes, 2,392 nets
  # where 795 had changed (39 minutes, run ch8-eco-02). Only the changed
  # nets lose their wires, so the other nets' new guides go unused;
  # ECO_GRT_ALLOW_CONGESTION = 1 keeps the first pass, and the detailed
  # router settles what overflow it leaves. The first pass goes round the
  # places that read full: in run ch8-eco-03 the first round's route was
  # clean after 6 iterations (30 before), but some changed nets came out
  # long (an inv_1 loaded with 0.487 pF, setup -0.645 ns at slow on the
  # extraction); the second round's slew mending and upsizing took setup
  # back to +0.135 ns.
  if {[info exists ::env(ECO_GRT_ALLOW_CONGESTION)] && $::env(ECO_GRT_ALLOW_CONGESTION)} {
    global_route -end_incremental -allow_congestion
  } else {
    global_route -end_incremental
  }

  release_clock_tree
  # No diodes go in on the global route. In a run with them (ratio margin
  # 50) and with the wires of every cell beside a changed cell removed too,
  # the router's first iteration stood at 119,818 violations at 30% and
  # stopped on pins without access (DRT-1231) three times in a row, 17 pins
  # in all; the trial without either had 10,800 after its first iteration,
  # no DRT-1231, and 19 antenna nets that one antenna pass below repaired.
  set route_args [list -output_drc $::out/route_drc.rpt -droute_end_iter 30 -or_seed 1 -verbose 1]
  route_clean $route_args
  # A round of antenna repair runs only while antenna nets are left. On
  # route-06's database, after a whole reroute, five rounds left one clock
  # net at a Metal2 ratio of 203 against 200.
  for {set pass 1} {$pass <= 5} {incr pass} {
    set ::antenna_nets [check_antennas]
    note "round $round, antenna pass $pass: router violations $::violations, antenna nets $::antenna_nets"
    if {!$::antenna_nets} { break }
    repair_antennas_locked -ratio_margin 10
    route_clean $route_args
  }
  set ::antenna_nets [check_antennas -report_file $::out/antennas.txt]
  hold_clock_tree
}

# ROUNDS
# A round repairs on the parasitics it has read, routes what it changed and
# extracts again; rounds run until no pin is over its slew limit and setup
# (slow) and hold (both corners) are met, up to ECO_ROUNDS.
set_global_routing_layer_adjustment Metal2 0.25
foreach layer {Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set clean 0
set violations 0
set antenna_nets 0
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [snapshot] cells pins
  # The incremental global route starts before the repair, whose cell
  # changes report to it; in this fresh session it routes every net.
  global_route -start_incremental
  repair $round
  place_and_route $round $cells $pins
  if {$violations || $antenna_nets} { break }
  lassign [clock_wire_changes] clock_wires_changed clock_wires_diodes
  note "round $round: clock nets whose wires differ from the base's: [llength $clock_wires_changed][expr {[llength $clock_wires_changed] ? ": [join [lrange $clock_wires_changed 0 20] {, }]" : ""}]"
  if {[llength $clock_wires_diodes]} {
    note "round $round: clock nets with an antenna diode of the ECO and wires that differ: [join [lrange $clock_wires_diodes 0 20] {, }]"
  }
  # Written before the extraction, which drops the router's patches
  write_db $out/round_$round.odb
  extract round_$round $out/round_$round.odb
  set clean [measure "AFTER ROUND $round (func, extracted)"]
  if {[llength $clock_wires_changed]} { set clean 0 }
  if {$clean} { break }
}

# Clock tree after the repairs
set changed [clock_tree_changes]
note "antenna diodes added on clock nets: $clock_diodes"
if {[llength $changed]} {
  note "clock tree changed in routing: [join [lrange $changed 0 20] {, }]"
  exit 1
}

# FILL AND WRITE
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def

# Antenna diodes count as added cells too, and cells are counted as moved
# again after the antenna repairs.
# Instances of the base are counted without fill, spacers, antenna diodes
# and taps.
set diodes 0
set added_final 0
set moved_final 0
set resized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} { continue }
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] base_master location orient
    if {$base_master ne [$master getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved_final
    }
    continue
  }
  incr added_final
  if {[$master getType] eq "CORE_ANTENNACELL"} { incr diodes }
}
set removed 0
dict for {name fields} $base_cells {
  if {[$block findInst $name] eq "NULL" && ![[[ord::get_db] findMaster [lindex $fields 0]] isFiller]} { incr removed }
}
set touched_count [expr {$added_final - $diodes + $resized + $moved_final}]
note "\nTOUCHED"
note [format "instances of the base: %d" $base_count]
note [format "added %d, resized %d, moved %d, removed %d: %d touched, %.2f%% of the base" \
  [expr {$added_final - $diodes}] $resized $moved_final $removed $touched_count [expr {100.0 * $touched_count / $base_count}]]
set touched_count [expr {$added_final + $resized + $moved_final}]
note [format "with the antenna diodes: added %d (%d antenna diodes), moved %d: %d touched, %.2f%% of the base" \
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
note "rounds run: [expr {min($round, $rounds)}], rules met on the last extraction: [expr {$clean ? "yes" : "no"}]"
close $report
if {$violations || $antenna_nets} {
  puts "ECO route not clean: $violations router violations, $antenna_nets antenna nets"
  exit 1
}
