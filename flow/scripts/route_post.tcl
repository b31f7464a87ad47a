# ROUTER MARKERS
# detailed_route does not stop on violations it could not clear. Their count
# is written beside the router's report, and the stage goes on, so that the
# routed database reaches sign-off, whose routing and drc checks judge it.
set markers 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $file
}
set count_file [open $::env(REPORTS_DIR)/5_route_markers.txt w]
puts $count_file "route_markers $markers"
close $count_file
if {$markers} {
  utl::warn FLW 990 "$markers routing violations left, see $drc_report"
} else {
  utl::info FLW 991 "Detailed routing left no violations"
}
