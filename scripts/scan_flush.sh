#!/bin/bash
# Scan chain flush simulation
set -euo pipefail

design=${1:?usage: scripts/scan_flush.sh DATABASE.odb|NETLIST.v [WORK]}
work=${2:-build/verif/scan_flush}
part=${PART_TOP:-${PART:-dmt_encoder}}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
started=$SECONDS

fail() {
  echo "scan_flush: $*"
  echo "SCAN FLUSH FAIL"
  exit 1
}

# The work folder is emptied, so it must lie under build/.
case "$work" in
  build/?*) ;;
  *) fail "the work folder $work is not under build/" ;;
esac
rm -rf "$work"
mkdir -p "$work"
[ -f "$design" ] || fail "$design not found"

# write the netlist of a database
case "$design" in
  *.odb)
    echo "scan_flush: writing the netlist of $design"
    DATABASE=$design NETLIST=$work/netlist.v timeout 300 \
      openroad -no_init -threads 2 -exit scripts/scan_flush_netlist.tcl > "$work/netlist.log" 2>&1 \
      || fail "netlist writing failed, see $work/netlist.log"
    netlist=$work/netlist.v
    ;;
  *)
    netlist=$design
    ;;
esac
grep -q "^module $part\b" "$netlist" || fail "$netlist holds no module $part"

# trace the chains in the netlist
echo "scan_flush: tracing the chains of $part in $netlist"
set +e
PART=$part NETLIST=$netlist CHAINS=$work/chains.txt timeout 300 \
  openroad -no_init -threads 2 -exit scripts/scan_flush_trace.tcl > "$work/trace.log" 2>&1
status=$?
set -e
grep '^scan_flush:' "$work/trace.log" || true
[ $status -eq 0 ] || fail "chain trace failed (exit $status), see $work/trace.log"
[ "$(wc -l < "$work/chains.txt")" -eq 8 ] || fail "trace gave $(wc -l < "$work/chains.txt") chains, expected 8"

# Model the cells from their Liberty, with the SRAMs as empty boxes. No SRAM
# pin lies on a chain, so their contents do not matter while shifting.
echo "scan_flush: modelling cells from Liberty"
TMPDIR=/tmp timeout 120 yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $work/cells.v
  design -reset
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes $work/srams.v" || fail "cell models failed, see $work/cells.log"

# build
echo "scan_flush: building the simulation"
timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir "$work/obj" -o scan_flush --top-module scan_flush_tb -DDUT_MODULE=$part \
  tests/scan_flush_tb.sv tests/sg13g2_slgcp_1.v "$work/cells.v" "$work/srams.v" "$netlist" \
  > "$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
echo "scan_flush: built in $((SECONDS - started)) s"

# shift every chain with random register contents at the start
plusargs=()
while read -r chain length clock inversion; do
  plusargs+=("+length$chain=$length" "+invert$chain=$inversion")
done < "$work/chains.txt"
set +e
timeout 300 "$work/obj/scan_flush" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
set -e
cat "$work/sim.log"
[ $status -eq 0 ] || fail "simulation stopped with exit $status"
grep -q '^scan_flush: all 8 chains shift correctly' "$work/sim.log" || fail "chains shift wrongly"
echo "scan_flush: done in $((SECONDS - started)) s"
echo "SCAN FLUSH PASS"
