source [file join [file dirname [info script]] flow_vars.tcl]
read_db $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {all 0 buffer 0 tie 0 sram 0 flop 0 clock_gate 0}
array set area {all 0.0 buffer 0.0 tie 0.0 sram 0.0}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } else {
    set kind all
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $size}]
  if {[string match sg13g2_*df* $name]} { incr count(flop) }
  if {$name eq "sg13g2_slgcp_1"} { incr count(clock_gate) }
}

set cells [expr {$count(all) + $count(buffer) + $count(tie)}]
set cell_area [expr {$area(all) + $area(buffer) + $area(tie)}]

set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
foreach {label value} [list \
  cells $cells \
  cells_without_buffers [expr {$cells - $count(buffer)}] \
  cells_without_buffers_and_ties $count(all) \
  buffers $count(buffer) \
  ties $count(tie) \
  flops $count(flop) \
  clock_gates $count(clock_gate) \
  srams $count(sram) \
  cell_area_um2 [format %.1f $cell_area] \
  cell_area_without_buffers_um2 [format %.1f [expr {$cell_area - $area(buffer)}]] \
  cell_area_without_buffers_and_ties_um2 [format %.1f $area(all)] \
  sram_area_um2 [format %.1f $area(sram)]] {
  puts $report [format "%-40s %s" $label $value]
}
close $report

puts [exec cat $::env(REPORTS_DIR)/synth_cells.txt]
