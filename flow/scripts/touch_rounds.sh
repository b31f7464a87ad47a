#!/usr/bin/env bash
# Usage: touch_rounds.sh THREADS
# The touch-up stage's rounds (touch_up.tcl) on RESULTS of the flow whose
# variables FLOW_VARS names, each an extraction session and a touch-up
# session, logged to LOGS as 6_1_touch_extract_N.log and 6_1_touch_up_N.log.
# Rounds go on while a round changes cells; touch_up.tcl reports without
# changing anything in the round after its last (QFF_TOUCH_ROUNDS), so the
# loop's own bound of 10 is only a guard. Needs FLOW_VARS, FLOW_HOME,
# RESULTS and LOGS in the environment.
set -euo pipefail
threads=$1
scripts=$(cd "$(dirname "$0")" && pwd)
session() {
  local script=$1 log=$2
  if ! openroad -no_init -no_splash -exit -threads "$threads" "$scripts/$script" > "$log" 2>&1; then
    tail -40 "$log"
    echo "touch-up: $script failed, see $log"
    exit 1
  fi
}
for round in $(seq 1 10); do
  session touch_extract.tcl "$LOGS/6_1_touch_extract_$round.log"
  rm -f "$RESULTS/6_touch_changed.txt"
  export QFF_TOUCH_ROUND=$round
  session touch_up.tcl "$LOGS/6_1_touch_up_$round.log"
  changed=$(cat "$RESULTS/6_touch_changed.txt")
  if [ "$changed" -eq 0 ]; then
    exit 0
  fi
done
echo "touch-up: still changing cells after 10 rounds"
exit 1
