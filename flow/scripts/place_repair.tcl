source $::env(QFF_SCRIPTS)/checks.tcl
source $::env(QFF_SCRIPTS)/region_members.tcl

# SETUP REPAIR
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
qff_adopt_region_cells
detailed_placement
estimate_parasitics -placement

# CHECKS
# Repair adds cells after the grid, so they are joined to the supplies first.
global_connect
qff_check_supplies
qff_check_placement
qff_check_macros 2.0
qff_check_constraints

report_worst_slack -max -digits 3
report_tns -digits 3
