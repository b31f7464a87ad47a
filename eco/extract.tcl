# Extraction of one database to one SPEF, in a session of its own
# (EXTRACT_DB, EXTRACT_SPEF). The ECO extracts outside its own session because
# the extraction drops the router's patches from the wires that it reads, and
# the ECO goes on routing and writes its database afterwards (the flow's
# eco.tcl, FILL AND CHECKS). Wires and cuts take the flow's values
# (layer_rc.tcl), as the sign-off's extraction does.
set root [file normalize [file join [file dirname [info script]] ..]]
# The standard cells' Liberty sets the command units that layer_rc.tcl uses.
read_liberty [lindex $::env(ECO_SLOW_LIBS) 0]
read_db $::env(EXTRACT_DB)
source $root/flow/scripts/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
