source $::env(QFF_SCRIPTS)/checks.tcl

# Fill cells join the supplies like every other cell.
global_connect
qff_check_supplies
qff_check_placement
