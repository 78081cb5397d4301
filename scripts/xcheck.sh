#!/bin/bash
# Four-state reset check of a netlist in Icarus
set -euo pipefail

netlist=${1:?usage: xcheck.sh NETLIST [WORK]}
work=${2:-build/xcheck}
part=${PART_TOP:-${PART:-dmt_encoder}}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p $work
if [ ! -f "$netlist" ]; then
  echo "xcheck: netlist $netlist not found"
  exit 1
fi

# take the lane count from the width of fr_desc_tvalid in the part's module
lanes=$(awk -v top="$part" '
  $1 == "module" { name = $2; sub(/\(.*/, "", name); inside = (name == top) }
  inside && $1 == "input" && $3 ~ /^fr_desc_tvalid;?$/ { split($2, range, /[^0-9]+/); print range[2] - range[3] + 1; exit }
' "$netlist")
if [ -z "$lanes" ]; then
  echo "xcheck: $netlist has no module $part with an fr_desc_tvalid bus"
  exit 1
fi

echo "xcheck: compiling $part ($lanes lanes) from $netlist with the kit's cell and SRAM models"
iverilog -g2012 -DFUNCTIONAL -DDUT_MODULE=$part -DDUT_LANES=$lanes -o $work/xcheck.vvp -s xcheck_tb \
  tests/xcheck_tb.v "$netlist" \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

echo "xcheck: running"
vvp -n $work/xcheck.vvp | tee $work/xcheck.log
grep -q "^xcheck: 1 passed, 0 failed" $work/xcheck.log
