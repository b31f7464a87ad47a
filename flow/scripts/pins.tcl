set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SRAM COLUMNS
# SRAMs that stand on the north or south edge close it to pins.
set pairs 0
set west_right 1e9
set closed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set west_right [expr {min($west_right, double([$box xMin]) / $dbu)}]
  if {[string match *u_timeline/* [$inst getName]]} { incr pairs }
  set span [format "%.0f-%.0f" [expr {floor(double([$box xMin]) / $dbu) - 2}] [expr {ceil(double([$box xMax]) / $dbu) + 2}]]
  if {[$box yMin] <= [$core yMin]} { lappend closed -exclude bottom:$span }
  if {[$box yMax] >= [$core yMax]} { lappend closed -exclude top:$span }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $closed]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

# WEST: RESULT LINKS
# The ingress sits at mid height of the west column.
set middle [expr {($core_bottom + $core_top) / 2}]
set_io_pin_constraint -pin_names [concat [port_names res_vld*] [port_names res_dat*]] \
  -region [format "left:%.0f-%.0f" [expr {$middle - 100}] [expr {$middle + 100}]]

# NORTH: CLOCKS, RESETS, TIMEBASE START AND APB
# The SRAM columns reach the north edge, so these pins stay over the west
# column, above the APB slave and the reset synchronizers.
set_io_pin_constraint \
  -pin_names [concat rst_n tbase_start pclk presetn [port_names apb_*]] \
  -region [format "top:%.0f-%.0f" $core_left $west_right]

# NORTH: CORE CLOCK
# clk enters above the channel between the two SRAM columns, where the clock
# trunk runs south to the bands (cts_pre.tcl).
set sram_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend sram_spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set sram_spans [lsort -real -index 0 -unique $sram_spans]
set channel_left [lindex $sram_spans 0 1]
set channel_right [lindex $sram_spans end 0]
set_io_pin_constraint -pin_names clk \
  -region [format "top:%.0f-%.0f" [expr {ceil($channel_left) + 4}] [expr {floor($channel_right) - 4}]]

# EAST: SAMPLE STREAMS
# Each channel's pins face its own half of its pair's band, even channel above.
set band_height [expr {($core_top - $core_bottom) / $pairs}]
set channels [llength [port_names smp_vld*]]
for {set channel 0} {$channel < $channels} {incr channel} {
  set half_top [expr {$core_top - $channel * $band_height / 2}]
  set half_bottom [expr {$half_top - $band_height / 2}]
  set names [list "smp_vld\[$channel\]"]
  for {set bit [expr {32 * $channel}]} {$bit < 32 * ($channel + 1)} {incr bit} {
    lappend names "smp_dat\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names \
    -region [format "right:%.0f-%.0f" [expr {$half_bottom + 5}] [expr {$half_top - 5}]]
}

# SOUTH: SCAN AND TEST
# Each chain's ports take the open part of the south edge nearest its ends.
set_io_pin_constraint -pin_names [concat scan_en test_mode [port_names scan_in*] [port_names scan_out*]] \
  -region bottom:*
