# The flow copies this file into its results, so the functional constraints are
# found through CONSTRAINTS_DIR, which the flow configuration exports.
source $::env(CONSTRAINTS_DIR)/naivasha_qff_func.sdc

# The implementation flow times the functional constraints with scan enable and
# test mode released. The flops' scan inputs and the reset bypass then stay in
# the timing graph, so placement and repair also see the shift paths and fix
# their hold. Sign-off holds both pins by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both pins get a zero delay on clk, so that their trees to the scan enables,
# clock gates and reset bypasses are built for one core period.
set_input_delay 0.0 {*}$clk_outside [get_ports {scan_en test_mode}]

# Both pins are static in every sign-off mode, so they need no hold check and
# their trees get no hold buffers.
set_false_path -hold -from [get_ports {scan_en test_mode}]
