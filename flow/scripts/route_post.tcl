# ROUTER MARKERS
# detailed_route does not stop on violations it could not clear.
set markers 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $file
}
if {$markers} {
  utl::error FLW 990 "$markers routing violations left, see $drc_report"
}
utl::info FLW 991 "Detailed routing left no violations"
