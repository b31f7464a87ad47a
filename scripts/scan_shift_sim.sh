#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_VARS=${FLOW_VARS:-$root/build/flow/objects/ihp-sg13g2/naivasha_qff/base/vars.tcl}

fail() {
  echo "FAIL $*"
  exit 1
}

# FLOW FOLDERS
# The flow appends its variables on every make run, so the last setting wins
flow_var() {
  sed -n "s/^set env($1) \"\(.*\)\"\$/\1/p" "$FLOW_VARS" | tail -n 1
}
[[ -f $FLOW_VARS ]] || fail "missing input '$FLOW_VARS'"
results=$(flow_var RESULTS_DIR)
reports=$(flow_var REPORTS_DIR)
variant=$(flow_var FLOW_VARIANT)
[[ -n $results && -n $reports && -n $variant ]] || fail "no results, reports or variant in $FLOW_VARS"
checks=$root/build/checks
[[ $variant == base ]] || checks+=_$variant

# INPUTS
database=${1:-${CHECK_DB:-}}
if [[ -z $database ]]; then
  for stage in 6_final 5_route 4_cts 3_place; do
    if [[ -f $results/$stage.odb ]]; then
      database=$results/$stage.odb
      break
    fi
  done
fi
chain_report=${CHAIN_REPORT:-$reports/scan_chains.txt}
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cell_models/sg13g2_udp.v"
  "$cell_models/sg13g2_stdcell.v"
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$database" "$chain_report" "$FLOW_VARS" "${models[@]}" "$root/tb/qff_scan_tb.sv"; do
  [[ -n $file && -f $file ]] || fail "missing input '$file'"
done
work=${CHECK_DIR:-$checks/scan_sim/$(basename "$database" .odb)}
mkdir -p "$work"
echo "Scan shift of $(basename "$database"), chains from $(basename "$chain_report")"

# NETLIST
cat >"$work/write_netlist.tcl" <<'EOF'
source $::env(CHECK_ROOT)/scripts/check_session.tcl
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(CHECK_DB)
set physical {}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} { dict set physical [$master getName] 1 }
  if {[string match sg13g2_sdf* [$master getName]]} { incr scan_flops }
}
set chains 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chains }
}
puts "scan_flops $scan_flops"
puts "scan_chains $chains"
if {[dict size $physical]} {
  write_verilog -remove_cells [dict keys $physical] $::env(CHECK_NETLIST)
} else {
  write_verilog $::env(CHECK_NETLIST)
}
EOF
CHECK_ROOT=$root CHECK_DB=$database CHECK_NETLIST=$work/netlist.v \
  openroad -no_init -no_splash -exit -threads 3 "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 ||
  fail "netlist not written, see $work/write_netlist.log"
scan_flops=$(awk '$1 == "scan_flops" {print $2}' "$work/write_netlist.log")
chains=$(awk '$1 == "scan_chains" {print $2}' "$work/write_netlist.log")
[[ -n $scan_flops && -n $chains && -s $work/netlist.v ]] || fail "netlist not written, see $work/write_netlist.log"
[[ $chains -gt 0 ]] || fail "$(basename "$database") has no scan_in port"

# Q DELAY
# In zero-delay simulation a flop behind more clock buffers sees its edge a
# few deltas later and captures its neighbour's new value. Every flop output
# gets 100 ps of delay so that each edge captures the old values.
python3 - "$work/netlist.v" "$work/netlist_q.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
delays = []
def delay(match):
    name = f"scan_q_delayed_{len(delays)}"
    delays.append((match.group(1).strip(), name))
    return f".Q({name})"
text = re.sub(r"\.Q\(([^()]+)\)", delay, text)
declare = "".join(f" wire {name};\n" for _, name in delays)
assign = "".join(f" assign #0.1 {net} = {name};\n" for net, name in delays)
header = text.index(");\n", text.index("module naivasha_qff")) + 3
tail = text.rindex("endmodule")
text = text[:header] + declare + text[header:tail] + assign + text[tail:]
open(sys.argv[2], "w").write("`timescale 1ns/1ps\n" + text)
EOF
[[ -s $work/netlist_q.v ]] || fail "delayed netlist not written"

# CHAIN LENGTHS
# Lengths come from the stitching report, so a chain that the netlist cuts
# short or lengthens shows as a mismatch.
lengths=()
total=0
for ((chain = 0; chain < chains; chain++)); do
  count=$(awk -v chain=$chain '$1 == chain {n++} END {print n + 0}' "$chain_report")
  [[ $count -gt 0 ]] || fail "chain $chain is missing from $(basename "$chain_report")"
  lengths+=("+length$chain=$count")
  total=$((total + count))
done
[[ $total -eq $scan_flops ]] || fail "the chains hold $total flops, the netlist has $scan_flops scan flops"

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -o "$work/scan_sim.vvp" -s qff_scan_tb "${models[@]}" "$work/netlist_q.v" \
  "$root/tb/qff_scan_tb.sv" >"$work/compile.log" 2>&1 ||
  fail "compile failed, see $work/compile.log"
vvp -n "$work/scan_sim.vvp" "${lengths[@]}" "+seed=${SCAN_SEED:-1}" >"$work/sim.log" 2>&1 ||
  fail "simulation stopped, see $work/sim.log"
grep -E '^(ok|FAIL) ' "$work/sim.log" || true
grep -qE "^$chains passed, 0 failed\$" "$work/sim.log" || fail "scan shift, see $work/sim.log"
echo "All $chains chains shift correctly"
