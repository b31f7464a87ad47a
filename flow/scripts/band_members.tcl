# BANDS AFTER GLOBAL PLACEMENT
# A pair's cells belong to its band: between the SRAM rows that bound it in
# the timeline and waveform columns and the channel between them. The SRAM
# rows block Metal2 to Metal4, so a pair cell that global placement puts
# beyond one of its band's SRAM rows has nets that detour around that row.
# Such a cell moves to the nearest point of its own band at the same x that
# no SRAM covers and that is not in the channel between two SRAMs. Cells in the west column and the datapath column, which no
# SRAM crosses, stay where they are.
source $::env(QFF_SCRIPTS)/region_members.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set pairs 0
set sram_boxes {}
set columns_left [$core xMax]
set columns_right [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {[string match *u_timeline/* [$inst getName]]} { incr pairs }
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set columns_left [expr {min($columns_left, [$box xMin])}]
  set columns_right [expr {max($columns_right, [$box xMax])}]
}
set band_height [expr {double([$core dy]) / $pairs}]
lassign [::qff_blocked_boxes] sram_boxes passages
set sram_boxes [concat $sram_boxes $passages]

# Whether a cell of the given size at (x, y) overlaps an SRAM
proc ::qff_on_sram {x y width height boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

set moved 0
set unmoved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  if {![regexp {^g_pair\\?\[(\d+)\\?\]} [$inst getName] -> pair]} { continue }
  if {[$inst getGroup] ne "NULL"} { continue }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$x + $width <= $columns_left || $x >= $columns_right} { continue }
  set band_top [expr {round([$core yMax] - $pair * $band_height)}]
  set band_bottom [expr {round([$core yMax] - ($pair + 1) * $band_height)}]
  set centre [expr {$y + $height / 2}]
  if {$centre >= $band_bottom && $centre < $band_top && ![::qff_on_sram $x $y $width $height $sram_boxes]} {
    continue
  }
  # Rows of the band from the one nearest the cell inward
  set best ""
  for {set row_y [expr {[$core yMin] + $row_height * int(ceil(double($band_bottom - [$core yMin]) / $row_height))}]} \
      {$row_y + $height <= $band_top} {set row_y [expr {$row_y + $row_height}]} {
    if {[::qff_on_sram $x $row_y $width $height $sram_boxes]} { continue }
    set distance [expr {abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row_y] }
  }
  if {$best eq ""} {
    incr unmoved
    continue
  }
  $inst setLocation $x [lindex $best 1]
  incr moved
}
utl::info FLW 962 "$moved pair cells moved back into their bands, $unmoved without a free row at their x"
