#!/usr/bin/env bash
# Usage: stage_stamp.sh CONFIG SECTIONS PREVIOUS_STAMP [FILE...]
# Prints the sha1 of a stage's inputs: the previous stage's stamp, the named
# sections of the flow configuration (separated by '|', TOP for the lines
# ahead of the first section) and each file's name and contents. Fails if
# the previous stamp or a file is missing.
set -euo pipefail

config=$1
sections=$2
previous=$3
shift 3

{
  if [ "$previous" != "-" ]; then
    cat "$previous"
  fi
  awk -v wanted="|$sections|" '
    BEGIN { section = "TOP" }
    /^# [A-Z][A-Z ]*$/ { section = substr($0, 3) }
    index(wanted, "|" section "|") { print }
  ' "$config"
  for file in "$@"; do
    echo "$file"
    cat "$file"
  done
} | sha1sum | cut -d' ' -f1
