include = "signoff/naivasha_qff_eco.limits.toml"
design = "design.json"
patience = 4

[vars]
base = "build/flow/results/ihp-sg13g2/naivasha_qff/base"
eco = "build/eco"

# The timing ECO changes no function, so equivalence runs against the base's
# synthesized netlist.
[files]
synth = "$base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["eco/naivasha_qff_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/naivasha_qff_eco_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a reset synchronizer of its own domain; presetn enters the clk side of the bridge as data into its reset synchronizer, and both together clear the APB request toggle through a synchronizer of their OR"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the resets reach the flops directly from the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle_q", "u_apb.ack_toggle_q", "u_apb.core_ready_q"]
reason = "APB bridge toggles and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr_q", "u_apb.held_wdata_q", "u_apb.held_write_q", "u_apb.response_data_q", "u_apb.response_error_q"]
reason = "held request fields and the core's response are stable while the toggles differ"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain wiring are added by the flow after synthesis"

# BASE
[frozen]
start = "$base/6_final.odb"
keep = ["clock_tree", "logic", "ports", "pins", "pin_order", "outline"]

# ECO CONDITIONS
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3

[[goal]]
figure = "setup_slack_ns"
min = 0
