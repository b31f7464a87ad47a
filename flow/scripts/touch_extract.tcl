# EXTRACTION FOR A TOUCH-UP ROUND
# 6_1_fill.odb's wires extracted to 6_eco_touch.spef, with the slow and fast
# copies (6_eco_touch_slow.spef, _fast.spef) that the round's touch-up
# session reads (touch_up.tcl). The session writes no database, because the
# extraction drops the router's patches from the wires it reads (eco.tcl,
# FILL AND CHECKS).
source [file join [file dirname [info script]] flow_vars.tcl]
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(QFF_SCRIPTS)/layer_rc.tcl
source $::env(QFF_SCRIPTS)/eco_procs.tcl
qff_eco_extract touch
