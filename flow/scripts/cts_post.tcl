source $::env(QFF_SCRIPTS)/checks.tcl
source $::env(QFF_SCRIPTS)/clock_procs.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port budgets follow the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(QFF_FLOW_SDC)
estimate_parasitics -placement

# Leaf buffers beside their sinks, far sinks and wide clock nets split
# (leaf_place.tcl); SRAM outputs with a buffer beside the pin
# (sram_outputs.tcl).
source $::env(QFF_SCRIPTS)/leaf_place.tcl
source $::env(QFF_SCRIPTS)/sram_outputs.tcl

source $::env(QFF_SCRIPTS)/sram_clock.tcl
detailed_placement
estimate_parasitics -placement

# REPAIR
# Electrical limits first, then setup and hold at both corners. The hold
# margin comes from HOLD_SLACK_MARGIN.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design_helper
repair_timing_helper -setup_margin $::env(QFF_SETUP_MARGIN)

# Repair can leave long runs of rebuffer cells (buffer_chains.tcl). They are
# taken out, and hold is repaired again for the paths that they lengthened.
source $::env(QFF_SCRIPTS)/buffer_chains.tcl
if {[qff_remove_buffer_chains 4] > 0} {
  estimate_parasitics -placement
  repair_timing_helper -hold
  if {[llength [qff_buffer_chains 4]]} {
    utl::error FLW 971 "Hold repair left new buffer chains: [qff_buffer_chains 4]"
  }
}

# Repair puts a port's buffer at the port, outside the core. Such cells are
# moved onto the core's edge first, so that a cell below a datapath region
# joins that region and the legalizer does not search outside it.
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  if {$inside_x != $x || $inside_y != $y} { $inst setLocation $inside_x $inside_y }
}

if {[catch {detailed_placement} message]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
  utl::error FLW 988 "Legalization after repair failed, see 4_1_error.odb: $message"
}
estimate_parasitics -placement

# CHECKS
global_connect
qff_check_supplies
qff_check_placement
qff_check_macros 2.0

set short {}
dict for {name corners} [qff_sram_margins] {
  set margin [lindex [dict get $corners slow] 2]
  if {$margin eq "" || $margin < $::env(QFF_SRAM_CLOCK_LEAD)} { lappend short "$name ($margin)" }
}
if {[llength $short]} {
  utl::error FLW 985 "SRAM clocks lead their registers by less than $::env(QFF_SRAM_CLOCK_LEAD) ns: $short"
}

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
