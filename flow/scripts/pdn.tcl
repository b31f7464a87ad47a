# GLOBAL CONNECTIONS
# The SRAM's array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSET
# Each TopMetal1 strap joins the Metal1 rails through via stacks that block
# Metal2 to Metal5 under it. The channel between the two SRAM columns is the
# only passage between bands in the middle of the core. Straps in it took
# vertical tracks from it, and nets through it detoured by up to 2 mm, so
# the offset puts the channel midway between two neighbouring straps. The
# grid puts a VSS strap's centre at the core's edge plus the offset and then
# every pitch, and a VDD strap half a pitch after each.
# The SRAM columns' outer edges face the west and datapath columns, where
# the strips' nets turn in and out past the SRAMs' last pins. With a pitch
# of 75.6 um, a VDD strap stood 13 um outside each of those edges (run
# route-03), and its via stacks at every row held the most of the sign-off's
# routing shorts and spacing errors there (against VDD on Metal2 to Metal4 at
# x 156 to 158 um). The pitch is therefore chosen near 75.6 um so that, with
# the channel midway between two straps, the straps nearest the outer edges
# stand about 12 um inside them, over the SRAMs (where they join only the
# SRAMs' Metal5 grid), and the next ones about 26 um outside.
set qff_strap_inside 12.0
set qff_block [ord::get_db_block]
set qff_dbu [$qff_block getDbUnitsPerMicron]
set qff_core_left [expr {double([[$qff_block getCoreArea] xMin]) / $qff_dbu}]
set qff_spans {}
foreach qff_inst [$qff_block getInsts] {
  if {![[$qff_inst getMaster] isBlock]} { continue }
  set qff_box [$qff_inst getBBox]
  lappend qff_spans [list [expr {double([$qff_box xMin]) / $qff_dbu}] [expr {double([$qff_box xMax]) / $qff_dbu}]]
}
set qff_spans [lsort -real -index 0 -unique $qff_spans]
set qff_channel_middle [expr {([lindex $qff_spans 0 1] + [lindex $qff_spans end 0]) / 2}]
# Straps stand at a quarter pitch and then every half pitch on either side
# of the channel's middle.
set qff_reach [expr {$qff_channel_middle - [lindex $qff_spans 0 0] - $qff_strap_inside}]
set qff_steps [expr {round($qff_reach / (75.6 / 2) - 0.5)}]
set qff_strap_pitch [expr {round($qff_reach / (0.25 + $qff_steps / 2.0) / 0.02) * 0.02}]
utl::info FLW 976 [format "TopMetal1 strap pitch %.2f um: straps %.1f um inside the west and %.1f um inside the east SRAM edge" \
  $qff_strap_pitch \
  [expr {$qff_channel_middle - [lindex $qff_spans 0 0] - $qff_strap_pitch * (0.25 + $qff_steps / 2.0)}] \
  [expr {[lindex $qff_spans end 1] - $qff_channel_middle - $qff_strap_pitch * (0.25 + $qff_steps / 2.0)}]]
set qff_strap_offset [expr {fmod($qff_channel_middle - $qff_strap_pitch / 4 - $qff_core_left + 10 * $qff_strap_pitch, $qff_strap_pitch)}]
set qff_strap_offset [expr {round($qff_strap_offset * 100) / 100.0}]
utl::info FLW 975 [format "TopMetal1 strap offset %.2f um, channel middle at %.1f um" $qff_strap_offset $qff_channel_middle]

# CORE GRID
# TopMetal1 straps carry the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch $qff_strap_pitch -offset $qff_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies are Metal4 columns across the whole macro, VDD in the
# lower third and VDDARRAY above it, VSS over the full height. Metal5 straps
# every 10 um cross all of them in either orientation and join TopMetal1.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -orient {R0 MX} -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
