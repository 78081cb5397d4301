#!/bin/bash
# Pin comparison of an abstract with a released pin table
set -uo pipefail

lef=${1:?usage: scripts/check_pins.sh LEF TABLE}
table=${2:?usage: scripts/check_pins.sh LEF TABLE}

[ -f "$table" ] || { echo "check_pins: FAIL $table not found"; exit 1; }
shapes=$(scripts/lef_pins.py "$lef") || { echo "check_pins: FAIL cannot read $lef"; exit 1; }

# compare size and every pin shape, comments aside
differences=$(diff <(grep -v '^#' "$table") <(echo "$shapes"))
if [ -n "$differences" ]; then
  echo "$differences" | head -20
  echo "check_pins: FAIL $lef differs from $table in $(echo "$differences" | grep -c '^[<>]') lines"
  exit 1
fi
echo "check_pins: $(($(echo "$shapes" | wc -l) - 1)) pin shapes and the size of $lef equal $table"
