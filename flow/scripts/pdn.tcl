# GLOBAL CONNECTIONS
# The SRAM's array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps carry the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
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
