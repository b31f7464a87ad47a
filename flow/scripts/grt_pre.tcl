source $::env(QFF_SCRIPTS)/region_members.tcl
qff_wrap_detailed_placement

# DATAPATH REGIONS
# The regions have placed the datapath and are released here. Antenna repair
# legalizes its diodes without the region adoption of the flow's own calls,
# and a diode beside a cell inside a region found no site (DPL-0036).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Congestion reports of an earlier run would read as overflow in grt_post.tcl.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}

# LAYER ADJUSTMENT
# The SRAM rows block Metal2 to Metal4, so each band's traffic to the
# datapath column passes the east end of its strip on Metal3 and Metal5, and
# over the SRAMs on Metal5 alone. With the placement's adjustments (0.65,
# 0.5, 0.15) global routing left overflow there, and at 0.3, 0.15 and 0.05
# still about 150. With the west column fenced, 0.25 and 0.05 left 185
# overflows, at the east mouths of the waveform strips. The router gets
# nearly the full layers instead.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Clock nets use every signal layer. A net between bands passes an SRAM row
# only in a passage without SRAMs, where Metal2 and Metal4 are the vertical
# layers, and clock nets held to Metal4 and Metal5 came out up to 20 times
# their half perimeter.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
