# The kit has no tap or end cap cells, so rows are only cut around the SRAMs.
# The halo clears the 2 um gaps between SRAMs and keeps a row free along each
# pin edge for access to the pins.
cut_rows -halo_width_x 2 -halo_width_y 4 -row_min_width 10

# CHANNEL ROWS
# Where a timeline and a waveform SRAM stand side by side, the channel
# between them is the only passage between bands in the middle of the core.
# Row segments that lie wholly in the channel are removed: cells there
# crowded the passage, and their rails, which reach no TopMetal1 strap, made
# the grid add straps in the channel, whose via stacks block Metal2 to Metal5.
set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
}
set spans [lsort -integer -index 0 -unique $spans]
set channel_left [lindex $spans 0 1]
set channel_right [lindex $spans end 0]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 974 "$removed row segments removed from the channel between the SRAM columns"
