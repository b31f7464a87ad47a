source $::env(QFF_SCRIPTS)/region_members.tcl
qff_wrap_detailed_placement
