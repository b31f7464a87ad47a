# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift holds scan enable high, which selects the flops' scan inputs and
# opens every clock gate, and test mode high, which bypasses the reset
# synchronizers so that the reset inputs reach the flops directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.2 [current_design]

# Port budgets count from the mean clock arrival at the registers, so they are
# set once clocks, case analysis and loads are known.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# CLK: RESULT LINKS AND TIMEBASE START
set link_inputs [get_ports {res_vld[*] res_dat[*] tbase_start}]
set_input_delay {*}$clk_outside -max 10.0 $link_inputs
set_input_delay {*}$clk_outside -min 0.0 $link_inputs

# CLK: SAMPLE STREAMS
set sample_outputs [get_ports {smp_vld[*] smp_dat[*]}]
set_output_delay {*}$clk_outside -max 10.0 $sample_outputs
set_output_delay {*}$clk_outside -min 0.0 $sample_outputs

# CLK: SCAN CHAINS 0 TO 6
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs

# PCLK: APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 10.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# PCLK: SCAN CHAIN 7
set_input_delay {*}$pclk_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# No chain mixes the clocks, but the APB bridge still joins them through the
# flops' data inputs. The clocks stay asynchronous, so each crossing keeps the
# functional bound of one core period and has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# With the synchronizers bypassed, rst_n and presetn reach every flop's
# asynchronous reset. The zero input delay on their own domain's clock only
# marks them as constrained inputs. The maximum delay bounds every path from
# them to one core period, and they have no hold check.
set_input_delay 0.0 {*}$clk_outside [get_ports rst_n]
set_input_delay 0.0 {*}$pclk_outside [get_ports presetn]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
