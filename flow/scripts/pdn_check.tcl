source $::env(QFF_SCRIPTS)/checks.tcl
qff_check_supplies
