#!/bin/sh
# =============================================================================
# make_cases.sh
# Truncated copies of the top's DEF for the table generator
# =============================================================================

# Usage: make_cases.sh DEF FOLDER
# The cases are cut from the run's own DEF, which is too large to keep here.

def=$1
folder=$2
if [ ! -s "$def" ] || [ -z "$folder" ]; then
  echo "make_cases: no DEF at '$def' or no folder given"
  exit 1
fi
mkdir -p "$folder" || exit 1

# Cut in the rows, ahead of the PINS section
head -c 20000 "$def" > "$folder/cut_before_pins.def"

# Cut halfway through the PINS section, after a complete pin
awk '/^PINS / { half = $2 / 2 } half && /;$/ && ++pins > half { print; exit } { print }' \
  "$def" > "$folder/cut_in_pins.def"

if ! grep -q '^PINS ' "$folder/cut_in_pins.def" || grep -q '^END PINS' "$folder/cut_in_pins.def"; then
  echo "make_cases: the PINS section of $def was not cut"
  exit 1
fi
