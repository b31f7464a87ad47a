# INCLUSIVE BEHAVIOUR
# Detailed placement keeps every cell outside a region unless it belongs to the
# region's group. Before each detailed placement, the cells that global
# placement or repair has put inside a region (playback logic, repair buffers)
# therefore join its group.
proc ::qff_adopt_region_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  utl::info FLW 961 "$adopted cells inside the datapath regions joined their groups"
}

# Later stages call detailed_placement from the flow's own scripts, after the
# clock tree and after each repair. The command is wrapped once per session,
# so that every such call adopts the region cells first.
proc ::qff_wrap_detailed_placement {} {
  if {[info procs ::qff_detailed_placement_stock] ne ""} { return }
  rename ::detailed_placement ::qff_detailed_placement_stock
  proc ::detailed_placement {args} {
    ::qff_adopt_region_cells
    ::qff_detailed_placement_stock {*}$args
  }
}
