source $::env(QFF_SCRIPTS)/checks.tcl

# OVERFLOW
# The router writes its congestion report only when some overflow is left.
if {[file exists $::global_route_congestion_report] && [file size $::global_route_congestion_report] > 0} {
  utl::error FLW 986 "Global routing left overflow, see $::global_route_congestion_report"
}

# ELECTRICAL REPAIR ON THE GLOBAL ROUTE
# The repair before routing read placement estimates, where a net runs
# straight between its pins. A net whose pins lie on both sides of an SRAM
# row detours to a passage, so read registers and their long loads broke the
# slew limit once routed: 2,499 pins over 1.2 ns at slow in the sign-off of
# run route-02, most of them on flop outputs (playback read data, the pairs'
# APB read data) whose loads sit beyond an SRAM row. Here slew, capacitance
# and fanout are repaired on the global routes, which follow those detours.
# The margins leave room for the sign-off's slow extraction, whose
# capacitance is 1.12 times the nominal. The stock incremental repair is
# off (SKIP_INCREMENTAL_REPAIR); setup is repaired below.
# Long nets are broken by repeaters every QFF_MAX_WIRE_LENGTH um. In run
# route-03 the sign-off's antenna misses were long single-driver nets (worst
# a channel's fire count bit into the APB block, ratio 540 against 200 on
# Metal4), and its slew misses lay on long nets that the detailed router
# and the ECO's route lengthened further.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(QFF_GRT_SLEW_MARGIN) -cap_margin $::env(QFF_GRT_CAP_MARGIN) \
  -max_wire_length $::env(QFF_MAX_WIRE_LENGTH) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
if {[file exists $::env(REPORTS_DIR)/congestion_post_repair_design.rpt] &&
    [file size $::env(REPORTS_DIR)/congestion_post_repair_design.rpt] > 0} {
  utl::error FLW 988 "Global routing after electrical repair left overflow, see congestion_post_repair_design.rpt"
}

# SETUP REPAIR ON THE GLOBAL ROUTES
# The repair of the tree stage reads placement estimates, and the repeaters
# on long nets above come after it: in run route-06 setup read -0.118 ns at
# the tree stage and -1.160 ns (TNS -143.6 ns) on the global routes, and
# -1.745 ns on the routed wires before the ECO, whose reroute of the whole
# block then lost 0.37 ns of what its sizing had gained. Setup is repaired
# here, before detailed routing, with a margin for the detailed router's
# detours (QFF_GRT_SETUP_MARGIN). Hold is left to the ECO: the stock
# incremental repair here stopped on GRT-0232 during hold repair. On
# route-06's global route this took 32 s: setup -1.160 -> -0.225 ns, TNS
# -125.4 -> -0.66 ns (662 cells upsized, 177 buffers).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(QFF_GRT_SETUP_MARGIN) \
  -skip_buffer_removal -skip_gate_cloning -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
if {[file exists $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt] &&
    [file size $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt] > 0} {
  utl::error FLW 939 "Global routing after setup repair left overflow, see congestion_post_repair_timing.rpt"
}

# ANTENNAS
# A ratio margin of 30% leaves room for the detailed router's own wiring.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
if {[check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]} {
  utl::warn FLW 987 "Antenna violations are left after global routing, see grt_antennas.log"
}

global_connect
qff_check_supplies

# TIMING AT GLOBAL ROUTE
# Setup reads worse here than after extraction on this kit.
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_grt_timing.txt w]
puts $report [qff_timing_summary]
close $report
puts [qff_timing_summary]

# PATHS AND DETOURS
# The worst setup paths, and the nets whose global route is longest against
# their pins' half perimeter: a net whose pins lie on both sides of an SRAM
# row detours to a passage.
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/5_grt_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  >> $::env(REPORTS_DIR)/5_grt_paths.txt
set rows {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  set box [$net getTermBBox]
  set half_perimeter [expr {([$box dx] + [$box dy]) / 1000.0}]
  if {$half_perimeter < 50} { continue }
  set length 0
  foreach value [grt::route_layer_lengths $net] { set length [expr {$length + $value}] }
  lappend rows [list [expr {$length / 1000.0 / $half_perimeter}] [$net getName] [$net getSigType] \
    [expr {$length / 1000.0}] $half_perimeter]
}
set report [open $::env(REPORTS_DIR)/5_grt_detours.txt w]
puts $report "ratio  net  type  routed_um  half_perimeter_um"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 59] {
  puts $report [format "%6.1f %s %s %.0f %.0f" {*}$row]
}
close $report
