#!/bin/sh
# Usage: scripts/xcheck.sh [RTL directory]
set -u

cd "$(dirname "$0")/.." || exit 1
rtl_dir=${1:-rtl}
design=${XCHECK_DESIGN:-design.json}
build=${XCHECK_BUILD:-build/verif/xcheck}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# TOOLS AND KIT
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"

# Older releases leave the delayed nets of $setuphold undriven, which makes
# every kit clock gate output unknown.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found '${version:-none}'"
command -v python3 > /dev/null || fail "python3 is needed to read $design"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v
  $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for model in $models; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# RTL IN DESIGN ORDER
# The design file's defines set the size (QFF_N_CH), for the RTL and the bench alike.
sources=$(python3 -c '
import json, sys
for path in json.load(open(sys.argv[2]))["files"]:
    print(sys.argv[1] + path[len("rtl"):] if path.startswith("rtl/") else path)
' "$rtl_dir" "$design") || fail "$design could not be read"
for source in $sources; do
  [ -f "$source" ] || fail "missing source $source"
done
defines=$(python3 -c '
import json, sys
for name, value in json.load(open(sys.argv[1])).get("defines", {}).items():
    print(f"-D{name}={value}")
' "$design") || fail "$design could not be read"

# BUILD AND RUN
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/xcheck.vvp" "$build/compile.log" "$build/run.log"

# The kit's cells have edge-sensitive specify paths that Icarus reports as
# unsupported. Specify blocks are not elaborated (no -gspecify), and the
# delayed nets of $setuphold then follow their inputs, so the clock gate's
# ihp_latch opens while CLK is low with no delay.
iverilog -g2012 -DFUNCTIONAL $defines -s qff_xcheck_tb -o "$build/xcheck.vvp" \
  $models $sources tb/qff_xcheck_tb.sv > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$build/xcheck.vvp" ]; then
  grep -v "sorry: ifnone" "$build/compile.log" | tail -20
  fail "compilation failed, see $build/compile.log"
fi

timeout 120 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
status=$?
grep "^XCHECK" "$build/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $build/run.log"
grep -q "^XCHECK FAIL" "$build/run.log" && exit 1
grep -q "^XCHECK PASS" "$build/run.log" || fail "no XCHECK PASS line, see $build/run.log"
exit 0
