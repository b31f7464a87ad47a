source $::env(QFF_SCRIPTS)/checks.tcl

# SUPPLIES
global_connect
qff_check_supplies

# TIMING ON EXTRACTED PARASITICS
# One SPEF serves both corners here, so the fast corner reads a few ps off
# sign-off, which extracts each corner itself.
set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]
puts $report [qff_timing_summary]
close $report
puts [qff_timing_summary]

# The final report would save a picture through the GUI next, which fails
# without a display (GUI-0078). The pictures come from KLayout instead.
proc ::ord::openroad_gui_compiled {} { return 0 }
