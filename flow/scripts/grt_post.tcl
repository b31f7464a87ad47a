source $::env(QFF_SCRIPTS)/checks.tcl

# OVERFLOW
# The router writes its congestion report only when some overflow is left.
if {[file exists $::global_route_congestion_report] && [file size $::global_route_congestion_report] > 0} {
  utl::error FLW 986 "Global routing left overflow, see $::global_route_congestion_report"
}

# ANTENNAS
# A ratio margin of 30% leaves room for the detailed router's own wiring.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
if {[check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]} {
  utl::warn FLW 987 "Antenna violations are left after global routing, see grt_antennas.log"
}

global_connect
qff_check_supplies

# TIMING AT GLOBAL ROUTE
# Setup reads worse here than after extraction on this kit.
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_grt_timing.txt w]
puts $report [qff_timing_summary]
close $report
puts [qff_timing_summary]
