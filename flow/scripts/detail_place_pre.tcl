source $::env(QFF_SCRIPTS)/region_members.tcl
qff_adopt_region_cells
