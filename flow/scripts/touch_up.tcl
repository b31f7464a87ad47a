# POST-ROUTE TOUCH-UP, ONE ROUND
# The touch-up stage follows the ECO (eco.tcl), which repairs timing on the
# wires of the first route and then routes the whole block again. That
# reroute lengthens some nets: in run route-09 one SRAM input (pair 0
# channel 1's waveform SRAM A_DIN[9]) came out at 0.710 ns against the
# SRAM's 0.5952 ns at slow, and in run route-14 setup at slow went from the
# ECO's repair to -0.459 ns and core inputs to 2.3 ns of slew. Each round
# mends, on the extracted final wires, every input pin still near its limit
# and, where setup or hold is under its margin, the timing (qff_touch_up,
# touch_procs.tcl), and routes only the nets that changed.
#
# touch_rounds.sh runs the rounds, each as two sessions: touch_extract.tcl
# extracts 6_1_fill.odb to 6_eco_touch_slow.spef and _fast.spef, and this
# script reads them. The extraction has a session of its own because it
# drops the router's patches from the wires it reads (eco.tcl, FILL AND
# CHECKS), and this session writes the database. The round's number is
# QFF_TOUCH_ROUND; a round after the last one (QFF_TOUCH_ROUNDS) only
# reports. Notes go to 6_touch_up.txt. The number of cells that the round
# changed goes to 6_touch_changed.txt, and the rounds stop at a round that
# changes none.
#
# Variables: QFF_TOUCH_MACRO_SLEW and QFF_TOUCH_SLEW (ns, at slow),
# QFF_TOUCH_SETUP_MARGIN and QFF_TOUCH_HOLD_MARGIN (ns), QFF_TOUCH_ROUNDS,
# and the ECO's QFF_ECO_SLEW_BUFFER, QFF_ECO_FILL_CELLS and router settings.
source [file join [file dirname [info script]] flow_vars.tcl]
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(QFF_SCRIPTS)/checks.tcl
source $::env(QFF_SCRIPTS)/layer_rc.tcl
source $::env(QFF_SCRIPTS)/eco_procs.tcl
source $::env(QFF_SCRIPTS)/touch_procs.tcl
set round $::env(QFF_TOUCH_ROUND)
set ::qff_eco_report [open $::env(REPORTS_DIR)/6_touch_up.txt [expr {$round == 1 ? "w" : "a"}]]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(QFF_FLOW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_touch_$corner.spef
}

set changed 0
if {$round > $::env(QFF_TOUCH_ROUNDS)} {
  qff_eco_note "touch-up, after round [expr {$round - 1}] (routed, extracted):\n[qff_timing_summary]"
} else {
  qff_eco_note "touch-up round $round, before (routed, extracted):\n[qff_timing_summary]"
  set changed [qff_touch_up $::env(QFF_TOUCH_SETUP_MARGIN) $::env(QFF_TOUCH_HOLD_MARGIN)]
  # Gate pins still over an antenna rule get a buffer beside them where
  # QFF_ANTENNA_BUFFER is set (qff_antenna_buffers).
  if {[info exists ::env(QFF_ANTENNA_BUFFER)]} {
    incr changed [qff_antenna_buffers $::env(QFF_ANTENNA_BUFFER) $::env(QFF_ANTENNA_BUFFER_ROUNDS)]
  }
  if {$changed} {
    qff_check_supplies
    qff_check_placement
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
    qff_eco_note "touch-up round $round: $changed cells changed, routing violations [qff_eco_markers], nets with antenna violations $antenna_nets"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  } else {
    qff_eco_note "touch-up round $round: no cell changed"
  }
}
if {!$changed} {
  lassign [qff_touch_pins] macro_pins core_pins
  qff_eco_note "input pins left at or over the touch-up's levels: [llength $macro_pins] SRAM, [llength $core_pins] core"
}
set file [open $::env(RESULTS_DIR)/6_touch_changed.txt w]
puts $file $changed
close $file
close $::qff_eco_report
