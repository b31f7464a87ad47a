# Naivasha-QFF eight-channel derivative, second stepping: the derivative's
# limits with two changes for the aging rules, hold uncertainty 0.06 ns on
# every clock and max_slew_ns 0.8.
# The specification's limits for the one level, naivasha_qff_ch8, flat, with
# eight channels and twelve SRAMs. Every value but the outline is that of the
# seven-channel block's second stepping.
# Modes: func (clk 143 MHz, pclk 50 MHz, asynchronous) and shift (scan shift at 25 MHz).
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop, per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip top

[timing]
max_slew_ns = 0.8                  # core nets (second stepping)
max_delay_ns = 7.0                 # any crossing or asynchronous input: at most one core period

# Clocks. The first entry that matches binds, so each names its mode.
[[timing.clock]]
name = "clk"                       # core clock, 7.0 ns at slow 1.08 V 125 C
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.06, 0.21]      # hold, setup

[[timing.clock]]
name = "pclk"                      # APB3 clock, asynchronous to clk
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.21]

[[timing.clock]]
name = "*"                         # scan shift: every clock at 25 MHz
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.21]

# Port budgets, from the mean clock arrival at the registers.
[[timing.port]]
name = "res_*"                     # four result links, west edge, on clk
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "tbase_start"               # timebase start, north edge, on clk
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "smp_*"                     # sample streams to the DAC interface, east edge, on clk
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "apb_*"                     # APB3, north edge, on pclk
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"                    # scan data, south edge, every mode: a quarter of the period
input_pct = [0, 25]                # 1.75 ns on clk in func, 10 ns in shift
output_pct = [0, 25]

[[timing.port]]
name = "*"                         # every other timed port in shift: the tester's budget
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"                         # every port, every mode
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and latency, from the bench's workload run.
[[goal]]
figure = "bench_stream_duty_pct"             # FIGURE stream_duty_pct: one I/Q sample every cycle while a pulse plays
min = 100

[[goal]]
figure = "bench_branch_latency_cycles"       # FIGURE branch_latency_cycles: west result to east first sample, equalization 0
max = 5

[[goal]]
figure = "bench_branch_interval_cycles"      # FIGURE branch_interval_cycles: shortest branch spacing accepted on every channel
max = 16

# Outline: 52% starting utilization of the floorplan database (cells, scan
# flops, ties and SRAMs) at 1.5:1. About 1.01 mm2 of cells and 1.118 mm2 of
# SRAM give a core of about 2478 x 1652 um and, with a 10 um pin margin, about
# 4.18e6 um2 of die.
[[goal]]
figure = "die_area_um2"
max = 4250000
