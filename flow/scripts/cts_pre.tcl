source $::env(QFF_SCRIPTS)/region_members.tcl
qff_wrap_detailed_placement

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net before the tree is built, so that
# the tree balances the registers alone. They wait on net sram_clk until
# sram_clock.tcl gives each SRAM an early branch.
set block [ord::get_db_block]
set sram_clock [odb::dbNet_create $block sram_clk]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set iterm [$inst findITerm A_CLK]
  $iterm disconnect
  $iterm connect $sram_clock
  incr detached
}
utl::info FLW 984 "$detached SRAM clock pins held off the tree"

# CLOCK TRUNK
# The SRAM rows block Metal2 to Metal4, so a tree wire between two bands can
# run north or south only in the west column, in the channel between the SRAM
# columns or in the datapath column. The stock tree spans the whole core from
# one root, and global routing took its cross-band wires around the SRAM rows
# (a two-pin clock net of 137 um half perimeter came out 1,871 um long), which
# gave 1.4 ns of skew. clk therefore runs down the channel as a trunk of
# repeaters to a root at mid height, which drives one tap for each band at
# the band's middle through a balanced binary split. Each register and clock
# gate moves from clk to the tap of the band that it sits in, and the tree
# builder grows one tree under each tap, one under each clock gate and one
# for pclk, none of which crosses an SRAM row.
set ::qff_trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::qff_trunk_spacing 250.0    ;# um between trunk repeaters
set core [$block getCoreArea]
set pairs 0
set sram_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {[string match *u_timeline/* [$inst getName]]} { incr pairs }
  set box [$inst getBBox]
  lappend sram_spans [list [$box xMin] [$box xMax]]
}
set sram_spans [lsort -integer -index 0 -unique $sram_spans]
set ::qff_trunk_x [expr {([lindex $sram_spans 0 1] + [lindex $sram_spans end 0]) / 2}]
set ::qff_band_height [expr {double([$core dy]) / $pairs}]
set band_height $::qff_band_height
set dbu [$block getDbUnitsPerMicron]
proc ::qff_trunk_buffer {input_net x y name} {
  set block [ord::get_db_block]
  set master $::qff_trunk_master
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  lassign [::qff_trunk_site $master $x $y] orient left bottom
  $buffer setOrient $orient
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus FIRM
  return $output
}

# A trunk repeater stands FIRM on the legal site nearest to (x, y) in a row
# that spans the channel. Left PLACED, the legalizer moved the band taps up to
# 180 um into the waveform column, and each band's tree then started from
# there. Rows cross the channel only in the strips, so a repeater whose
# ideal spot lies beside an SRAM row moves to the nearest strip. A spot taken
# by an earlier repeater pushes the next one east.
set ::qff_trunk_boxes {}
proc ::qff_trunk_site {master x y} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x - $width || [$box xMax] < $x + 2 * $width} { continue }
    set distance [expr {abs([$box yMin] + $height / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  if {$best eq ""} { utl::error FLW 978 "No row crosses the clock trunk at x [expr {$x / 1000.0}]" }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set left [expr {[$box xMin] + int(round(($x - $width / 2 - [$box xMin]) / double($site_width))) * $site_width}]
  set bottom [$box yMin]
  while {1} {
    set taken 0
    foreach other $::qff_trunk_boxes {
      lassign $other other_left other_bottom other_right
      if {$other_bottom == $bottom && $left < $other_right && $left + $width > $other_left} { set taken 1 }
    }
    if {!$taken} { break }
    set left [expr {$left + $width}]
  }
  if {$left + $width > [$box xMax]} { utl::error FLW 979 "No free site for a trunk repeater at y [expr {$bottom / 1000.0}]" }
  lappend ::qff_trunk_boxes [list $left $bottom [expr {$left + $width}]]
  return [list [$row getOrient] $left $bottom]
}

# A straight run of repeaters from (x, y0) to (x, y1), the last one at y1
proc ::qff_trunk_run {input_net x y0 y1 prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {abs($y1 - $y0) / double($dbu)}]
  set count [expr {max(1, int(ceil($length / $::qff_trunk_spacing)))}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set y [expr {round($y0 + ($y1 - $y0) * $i / double($count))}]
    set net [::qff_trunk_buffer $net $x $y ${prefix}_$i]
  }
  return $net
}

# A run of count repeaters from (x0, y) to (x1, y) along a band
proc ::qff_trunk_cross {input_net x0 x1 y count prefix} {
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {round($x0 + ($x1 - $x0) * $i / double($count))}]
    set net [::qff_trunk_buffer $net $x $y ${prefix}_$i]
  }
  return $net
}

set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] { lappend sinks $iterm }

# Port to root, then a binary split down to the taps at the band middles
set first_y [expr {[$core yMax] - round(5 * $dbu)}]
set top_net [::qff_trunk_buffer $clock_net $::qff_trunk_x $first_y clk_trunk_0]
set root_y [expr {round([$core yMax] - $band_height * $pairs / 2.0)}]
set root_net [::qff_trunk_run $top_net $::qff_trunk_x $first_y $root_y clk_trunk]

proc ::qff_split {net y0 lo hi} {
  # Bands lo to hi-1 hang below this net, whose driver stands at y0
  set band_height $::qff_band_height
  set trunk_x $::qff_trunk_x
  set core [[ord::get_db_block] getCoreArea]
  if {$hi - $lo == 1} {
    set tap_y [expr {round([$core yMax] - $band_height * ($lo + 0.5))}]
    set net [::qff_trunk_run $net $trunk_x $y0 $tap_y clk_band_${lo}_trunk]
    set taps {}
    foreach column $::qff_columns tap_x $::qff_column_x {
      lappend taps [list $lo $column] [::qff_trunk_cross $net $trunk_x $tap_x $tap_y \
        $::qff_cross_count clk_band_${lo}_$column]
    }
    return $taps
  }
  set middle [expr {($lo + $hi) / 2}]
  set taps {}
  foreach part [list [list $lo $middle] [list $middle $hi]] {
    lassign $part part_lo part_hi
    set part_y [expr {round([$core yMax] - $band_height * ($part_lo + $part_hi) / 2.0)}]
    if {$part_hi - $part_lo == 1} {
      lappend taps {*}[::qff_split $net $y0 $part_lo $part_hi]
    } else {
      set part_net [::qff_trunk_run $net $trunk_x $y0 $part_y clk_split_${part_lo}_${part_hi}]
      lappend taps {*}[::qff_split $part_net $part_y $part_lo $part_hi]
    }
  }
  return $taps
}
# COLUMN TAPS
# Each band's tap at the channel feeds one tap in the middle of each column
# (west, timeline, waveform, datapath) through a run of repeaters along the
# band, every run with the same count so that the taps arrive together. With
# one tree per band from the channel, the tree builder reached the core's
# sides through chains of buffers every CTS_BUF_DISTANCE, and the registers'
# arrivals spread 1.27 ns at slow (run route-05, placement estimate), the
# latest in the datapath column of the middle bands.
set ::qff_columns {west timeline waveform datapath}
set edge [expr {round($::env(QFF_EDGE_CHANNEL) * $dbu)}]
set ::qff_column_x [list \
  [expr {([$core xMin] + [lindex $sram_spans 0 0] - $edge) / 2}] \
  [expr {([lindex $sram_spans 0 0] + [lindex $sram_spans 0 1]) / 2}] \
  [expr {([lindex $sram_spans end 0] + [lindex $sram_spans end 1]) / 2}] \
  [expr {([lindex $sram_spans end 1] + $edge + [$core xMax]) / 2}]]
set longest 0.0
foreach tap_x $::qff_column_x {
  set longest [expr {max($longest, abs($tap_x - $::qff_trunk_x) / double($dbu))}]
}
set ::qff_cross_count [expr {max(1, int(ceil($longest / $::qff_trunk_spacing)))}]
utl::info FLW 970 [format "Column taps at x %s um, %d repeaters each from the channel" \
  [join [lmap tap_x $::qff_column_x {format %.0f [expr {$tap_x / double($dbu)}]}] ", "] $::qff_cross_count]
set taps [::qff_split $root_net $root_y 0 $pairs]

# Sinks to the tap of their band and column. With QFF_CLOCK_TAP_BY_COLUMN
# set, a sink takes the tap of the column that it stands in, bounded by the
# SRAM columns' edges, rather than the nearest tap: in run ch8-route-01 the
# sequencers' fire counters and the pairs' APB read registers at the strips'
# west ends hung on the west tap, 0.5 ns earlier than the strips that feed
# them, and their paths missed setup by up to 0.34 ns.
set by_column [expr {[info exists ::env(QFF_CLOCK_TAP_BY_COLUMN)] && $::env(QFF_CLOCK_TAP_BY_COLUMN)}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set band [expr {min($pairs - 1, max(0, int(([$core yMax] - $y) / $band_height)))}]
  set nearest ""
  foreach column $::qff_columns tap_x $::qff_column_x {
    set distance [expr {abs($x - $tap_x)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $column] }
  }
  if {$by_column} {
    set nearest [list 0 [expr {$x < [lindex $sram_spans 0 0] ? "west" : ($x < [lindex $sram_spans end 0] ? "timeline" \
      : ($x < [lindex $sram_spans end 1] ? "waveform" : "datapath"))}]]
  }
  set key [list $band [lindex $nearest 1]]
  $iterm disconnect
  $iterm connect [dict get $taps $key]
  dict incr tap_sinks $key
}
dict for {key count} $tap_sinks {
  utl::info FLW 976 "Band [lindex $key 0] [lindex $key 1]: [[dict get $taps $key] getName] drives $count clock sinks"
}

# Tree builder: one tree under each tap, each clock gate and pclk
set tree_nets {}
dict for {key net} $taps { lappend tree_nets [$net getName] }
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} { continue }
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
# The tree builder splits the list at white space and reads braces as part of
# a name, so the names go to it as one plain string.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join $tree_nets " "]]
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
  lappend ::env(CTS_ARGS) -buf_list $::env(CTS_BUF_LIST)
}
utl::info FLW 977 "Clock trunk of [llength [dict keys $taps]] taps, [llength $tree_nets] nets for the tree builder"
