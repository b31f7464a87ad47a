# CORE SIZE
# The core holds the synthesized cells and the SRAMs at 52% utilization, with a
# 1.5:1 aspect ratio and the long side west to east:
#   core_area = (cell_area + sram_area) / 0.52
#   width = sqrt(1.5 * core_area), height = width / 1.5
# cell_area is the area of the cells that the floorplan database holds, so
# that the starting utilization measured there is 52%:
# - ABC's buffers are left out, because the floorplan removes them before
#   anything is placed;
# - each flop counts as its scan twin, which replaces it at the floorplan
#   (floorplan_post.tcl);
# - each tie cell counts once for every pin that it ties, because the
#   floorplan gives every constant pin a tie cell of its own (the ties are
#   shared after global placement, tie_share.tcl).
# Repair buffers and the clock tree come on top. Sized from the synthesized
# cells alone, the core of run route-02 had 58.25% at the floorplan.
set utilization 0.52
set aspect 1.5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set buffer_count 0
set scan_added 0.0
set tie_pins 0
proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[string match sg13g2_buf_* $name]} {
    incr buffer_count
  } elseif {[string match sg13g2_df* $name]} {
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_} $name sg13g2_s]]
    if {$twin eq "NULL"} { utl::error FLW 941 "flop $name has no scan twin" }
    set twin_area [master_area $twin $dbu]
    set scan_added [expr {$scan_added + $twin_area - $area}]
    set cell_area [expr {$cell_area + $twin_area}]
  } elseif {[string match sg13g2_tie* $name]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    incr tie_pins $loads
    set cell_area [expr {$cell_area + $area * max($loads, 1)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $sram_area) / $utilization}]
set width [expr {sqrt($aspect * $core_area)}]
set height [expr {$width / $aspect}]

# Width on the site grid, height on whole rows
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# Margins on the same grid, so that the core corner needs no snapping
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "sram_area_um2 %.1f" $sram_area]
puts $report "abc_buffers_left_out $buffer_count"
puts $report [format "scan_twin_area_added_um2 %.1f" $scan_added]
puts $report "tied_pins $tie_pins"
puts $report [format "core_um %.2f %.2f" $width $height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}]]
close $report
puts "Core $width x $height um from [format %.0f $cell_area] um2 of cells and [format %.0f $sram_area] um2 of SRAM"
