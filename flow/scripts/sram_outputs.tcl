# SRAM OUTPUTS DRIVE A BUFFER BESIDE THE PIN
# Sourced by cts_post.tcl before the tree stage's repair.
#
# An SRAM's A_DOUT pin has a 64 fF limit and a weak driver. Where its one
# load stands far from the pin, the whole wire hangs on the SRAM: in run
# route-06 pair 3's timeline A_DOUT[6] drove a buffer 300 um away and the
# sign-off read 68.4 fF at slow; in run route-03 a timeline output drove
# 96.5 fF and the sequencers' row words behind it had 1.736 ns of slew. On
# route-06's tree-stage database 117 of the 704 connected outputs had their
# load more than 100 um away.
#
# Each output whose load lies farther than QFF_SRAM_OUT_REACH um from the
# pin gets that load beside the pin: a buffer load is moved there, and any
# other load gets a new buffer (QFF_SRAM_OUT_BUFFER) there in front of it.
# Only the moved and new cells are legalized; the legalizer's wrapper
# (region_members.tcl) keeps them off the SRAM, on the side of their nets.

if {[info procs ::qff_legalize_only] eq ""} { source $::env(QFF_SCRIPTS)/leaf_place.tcl }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(QFF_SRAM_OUT_REACH) * $dbu}]
set buffer_master [[ord::get_db] findMaster $::env(QFF_SRAM_OUT_BUFFER)]
if {$buffer_master eq "NULL"} { utl::error FLW 946 "No cell $::env(QFF_SRAM_OUT_BUFFER)" }

proc ::qff_box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point just outside the SRAM's edge nearest the pin, for a cell of master
proc ::qff_beside_pin {sram iterm master} {
  lassign [qff_box_centre [$iterm getBBox]] x y
  set box [$sram getBBox]
  set gap 2000
  if {$y - [$box yMin] <= [$box yMax] - $y} {
    set y [expr {[$box yMin] - $gap - [$master getHeight]}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  return [list [expr {$x - [$master getWidth] / 2}] $y]
}

set moved {}
set inserted 0
set index 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} { continue }
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set pin [qff_box_centre [$iterm getBBox]]
    set loads {}
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} { continue }
      lappend loads $load
      lassign [qff_box_centre [[$load getInst] getBBox]] x y
      if {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1]) > $reach} { set far 1 }
    }
    if {!$far} { continue }
    set load_inst [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
      if {[$load_inst getGroup] ne "NULL"} { [$load_inst getGroup] removeInst $load_inst }
      $load_inst setLocation {*}[qff_beside_pin $sram $iterm [$load_inst getMaster]]
      lappend moved $load_inst
    } else {
      set name sram_out_buffer_$index
      incr index
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set output [odb::dbNet_create $block sram_out_net_$index]
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation {*}[qff_beside_pin $sram $iterm $buffer_master]
      $buffer setPlacementStatus PLACED
      lappend moved $buffer
      incr inserted
    }
  }
}
if {[llength $moved]} { qff_legalize_only $moved }
utl::info FLW 947 "SRAM outputs with a load beyond $::env(QFF_SRAM_OUT_REACH) um: [expr {[llength $moved] - $inserted}] buffers moved beside the pin, $inserted buffers added there"
estimate_parasitics -placement
