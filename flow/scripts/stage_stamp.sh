#!/usr/bin/env bash
# Usage: stage_stamp.sh CONFIGS SECTIONS PREVIOUS_STAMP [FILE...]
# Prints the sha1 of a stage's inputs: the previous stage's stamp, the named
# sections of the flow configuration files (CONFIGS, separated by spaces;
# SECTIONS separated by '|', TOP for the lines ahead of a file's first
# section) and each file's name and contents. Fails if the previous stamp or
# a file is missing.
set -euo pipefail

read -r -a configs <<< "$1"
sections=$2
previous=$3
shift 3

{
  if [ "$previous" != "-" ]; then
    cat "$previous"
  fi
  awk -v wanted="|$sections|" '
    FNR == 1 { section = "TOP" }
    /^# [A-Z][A-Z ]*$/ { section = substr($0, 3) }
    index(wanted, "|" section "|") { print }
  ' "${configs[@]}"
  for file in "$@"; do
    echo "$file"
    cat "$file"
  done
} | sha1sum | cut -d' ' -f1
