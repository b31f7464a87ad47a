source [file join [file dirname [info script]] flow_vars.tcl]

# The placed database as DEF beside the results, where the KLayout
# technology looks for its LEF files
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
