source [file join [file dirname [info script]] flow_vars.tcl]
source $::env(QFF_SCRIPTS)/checks.tcl

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Any message from the reader, such as a name that matches nothing, stops the flow.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} error]
set messages [string trim [sta::redirect_string_end]]
if {$failed || $messages ne ""} {
  puts $messages
  utl::error FLW 936 "[file tail $::env(CHECK_SDC)] does not read cleanly $error"
}

qff_check_constraints
utl::info FLW 937 "[file tail $::env(CHECK_SDC)] reads cleanly on [file tail $::env(CHECK_DB)]"
