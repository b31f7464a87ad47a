# INCLUSIVE BEHAVIOUR
# Detailed placement keeps every cell outside a region unless it belongs to the
# region's group. Before each detailed placement, the cells that global
# placement or repair has put inside a region (playback logic, repair buffers)
# therefore join its group. With QFF_REGION_CLAMP set, a cell's location is
# first clamped into the core: in run ch8-route-06 the clock tree put a
# buf_16 of a prefetch clock gate above the core's top edge over a datapath
# column, where it lay in no region, stayed out of the group, and found no
# site outside the region within the legalizer's reach (DPL-0036).
proc ::qff_adopt_region_cells {} {
  ::qff_keep_off_srams
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clamp [expr {[info exists ::env(QFF_REGION_CLAMP)] && $::env(QFF_REGION_CLAMP)}]
  set adopted 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
        lassign [$inst getLocation] x y
        if {$clamp} {
          set master [$inst getMaster]
          set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
          set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        }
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

# CELLS OFF THE SRAM ROWS
# The SRAMs block Metal2 to Metal4. The legalizer moves a cell that stands on
# an SRAM to the nearest free row, which may lie beyond the SRAM row from the
# pins that it serves: a slew buffer on a timeline SRAM's input came out on
# the far side of the SRAM, and its net detoured around the row. Where a
# timeline and a waveform SRAM stand side by side, the channel between them
# is the only passage between bands in the middle of the core, and logic
# placed in it crowded the passage. Before each legalization, a cell on an
# SRAM, or a logic cell in such a passage, therefore moves north or south out
# of the row, to the side where the centre of its nets' other pins lies.
proc ::qff_blocked_boxes {} {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set passages {}
  foreach a $srams {
    foreach b $srams {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$ax1 < $bx0 && $bx0 - $ax1 < 100000 && min($ay1, $by1) > max($ay0, $by0)} {
        lappend passages [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      }
    }
  }
  return [list $srams $passages]
}

proc ::qff_box_hit {x y width height boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} { return $box }
  }
  return ""
}

proc ::qff_keep_off_srams {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [::qff_blocked_boxes] srams passages
  set pairs 0
  foreach inst [$block getInsts] {
    if {[string match *u_timeline/u_macro [$inst getName]]} { incr pairs }
  }
  set band_height [expr {double([$core dy]) / max(1, $pairs)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    set boxes $srams
    set name [$inst getName]
    if {![regexp {^(clk_trunk|clk_split|clk_band|sram_clk|clkbuf|clkload|delaybuf)} $name]} {
      set boxes [concat $srams $passages]
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set hit [::qff_box_hit $x $y $width $height $boxes]
    if {$hit eq ""} { continue }
    # Centre of the other pins on the cell's signal nets. A cell that serves
    # an SRAM pin stands on that pin's side: a slew buffer on a write data
    # net shared by all SRAMs otherwise followed the rest of the net.
    set sum_y 0.0
    set count 0
    set sram_sum_y 0.0
    set sram_count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} { continue }
        lassign [$other getAvgXY] found other_x other_y
        if {!$found} { continue }
        if {[[[$other getInst] getMaster] isBlock]} {
          set sram_sum_y [expr {$sram_sum_y + $other_y}]
          incr sram_count
        }
        set sum_y [expr {$sum_y + $other_y}]
        incr count
      }
    }
    lassign $hit x0 y0 x1 y1
    set centre_y [expr {$sram_count ? $sram_sum_y / $sram_count : ($count ? $sum_y / $count : $y)}]
    # A pair's cell that serves no SRAM pin stays in its own band
    if {!$sram_count && [regexp {^g_pair\\?\[(\d+)\\?\]} $name -> pair]} {
      set centre_y [expr {[$core yMax] - ($pair + 0.5) * $band_height}]
    }
    set south [expr {$centre_y < ($y0 + $y1) / 2.0}]
    set steps 0
    while {$hit ne "" && [incr steps] < 20} {
      lassign $hit x0 y0 x1 y1
      if {$south} {
        set y [expr {[$core yMin] + $row_height * int(floor(double($y0 - $height - [$core yMin]) / $row_height))}]
      } else {
        set y [expr {[$core yMin] + $row_height * int(ceil(double($y1 - [$core yMin]) / $row_height))}]
      }
      if {$y < [$core yMin] || $y + $height > [$core yMax]} {
        set south [expr {!$south}]
        lassign [$inst getLocation] x y
        set hit [::qff_box_hit $x $y $width $height $boxes]
        continue
      }
      set hit [::qff_box_hit $x $y $width $height $boxes]
    }
    if {$hit ne ""} { continue }
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 963 "$moved cells moved off the SRAM rows and passages"
}
