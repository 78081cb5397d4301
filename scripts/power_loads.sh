#!/bin/bash
# Standard-cell power at idle, quarter and full load
set -euo pipefail

database=${1:?usage: scripts/power_loads.sh DATABASE.odb [TYPICAL.spef] [WORK]}
spef=${2:-}
work=${3:-build/verif/power_loads}
part=${PART:-dmt_encoder}
top=${PART_TOP:-$part}
signoff_config=${SIGNOFF_CONFIG:-signoff/$part.toml}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
started=$SECONDS

fail() {
  echo "power_loads: $*"
  echo "POWER LOADS FAIL"
  exit 1
}

# The work folder is emptied, so it must lie under build/.
case "$work" in
  build/?*) ;;
  *) fail "the work folder $work is not under build/" ;;
esac
rm -rf "$work"
mkdir -p "$work"
[ -f "$database" ] || fail "$database not found"
[ -z "$spef" ] || [ -f "$spef" ] || fail "$spef not found"

# take the part's own design file unless DESIGN_JSON names one
design_json=${DESIGN_JSON:-}
if [ -z "$design_json" ]; then
  [ -f "flow/parts/$part.mk" ] || fail "no part $part in flow/parts"
  design_json=$(sed -n 's/^export PART_DESIGN *= *//p' "flow/parts/$part.mk")
fi

# Read the bench's files, runs and clock from the design description, and
# each macro's model from the sign-off configuration, else the kit's.
settings=$(python3 - "$design_json" "$signoff_config" "$kit" <<'EOF'
import json, os, shlex, sys, tomllib
design = json.load(open(sys.argv[1]))
config = tomllib.load(open(sys.argv[2], "rb"))
kit = sys.argv[3]
bench = design["bench"]
models = {entry["name"]: entry.get("model") for entry in config.get("macro", [])}
memories = []
for macro in design.get("macros") or []:
    files = models.get(macro)
    if files:
        files = [os.path.expandvars(f) for f in files]
    else:
        core = "2P_core_behavioral_bm_bist_ideal" if "_2P_" in macro else "1P_core_behavioral_bm_bist"
        files = [f"{kit}/sg13g2_sram/verilog/{macro}.v", f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_{core}.v"]
    memories += [f for f in files if f not in memories]
quote = lambda items: "(" + " ".join(shlex.quote(item) for item in items) + ")"
defines = bench.get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
print("design_top=" + shlex.quote(design["top"]))
print("bench_top=" + shlex.quote(bench["top"]))
print("bench_files=" + quote(bench["files"]))
print("bench_inc=" + quote("-I" + d for d in bench.get("inc") or []))
print("bench_defines=" + quote("+define+" + d for d in defines))
print("bench_runs=" + quote(bench["plusargs"]))
print("memories=" + quote(memories))
print("period_ns=" + str(design["clocks"][0]["period_ns"]))
EOF
) || fail "cannot read $design_json or $signoff_config"
eval "$settings"
[ "$design_top" = "$top" ] || fail "$design_json describes $design_top, not $top"
[ "$bench_top" = dmt_encoder_tb ] || fail "bench top is $bench_top, expected dmt_encoder_tb"
for file in "${bench_files[@]}" "${memories[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done
for load in idle quarter workload; do
  printf '%s\n' "${bench_runs[@]}" | grep -qx "+test=$load" || fail "the bench has no run +test=$load"
done

# Work on a copy of the database, so that a flow run that rewrites it
# cannot split the netlist from its parasitics.
echo "power_loads: writing the netlist of $database"
cp "$database" "$work/design.odb"
DATABASE=$work/design.odb NETLIST=$work/netlist.v timeout 300 \
  openroad -no_init -threads 2 -exit scripts/scan_flush_netlist.tcl > "$work/netlist.log" 2>&1 \
  || fail "netlist writing failed, see $work/netlist.log"
grep -q "^module $top\b" "$work/netlist.v" || fail "$database holds no module $top"

# model the cells from their Liberty
echo "power_loads: modelling cells from Liberty"
TMPDIR=/tmp timeout 120 yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $work/cells.v" || fail "cell models failed, see $work/cells.log"

# Record every cell pin of the netlist, names with underscores included,
# since most of the synthesized nets and cells are named _NNN_.
echo "power_loads: building the gate-level bench"
timeout 1500 verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Mdir "$work/obj" -o power_loads \
  --top-module power_loads_top "${bench_inc[@]}" "${bench_defines[@]}" \
  tests/power_loads_top.sv "${bench_files[@]}" "$work/netlist.v" "$work/cells.v" tests/sg13g2_slgcp_1.v \
  "${memories[@]}" > "$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
echo "power_loads: built in $((SECONDS - started)) s"

# run the three loads
for load in idle quarter workload; do
  echo "power_loads: running +test=$load"
  set +e
  timeout 1200 "$work/obj/power_loads" "+test=$load" "+period_ns=$period_ns" "+activity=$work/$load.saif" \
    > "$work/$load.log" 2>&1
  status=$?
  set -e
  grep -E '^(FIGURE|power_loads:)' "$work/$load.log" || true
  [ $status -eq 0 ] || fail "$load: simulation stopped with exit $status, see $work/$load.log"
  [ "$(grep -v '^- ' "$work/$load.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/$load.log" \
    || fail "$load: the bench did not pass on the netlist, see $work/$load.log"
  [ -s "$work/$load.saif" ] || fail "$load: no activity recorded"
done
echo "power_loads: simulations done after $((SECONDS - started)) s"

# report power
set +e
DATABASE=$work/design.odb SPEF=$spef SDC=constraints/func.sdc POWER_WORK=$work timeout 900 \
  openroad -no_init -threads 2 -exit scripts/power_loads.tcl > "$work/power.log" 2>&1
status=$?
set -e
grep -E '^(power_loads:|POWER LOADS)' "$work/power.log" || true
echo "power_loads: done in $((SECONDS - started)) s"
[ $status -eq 0 ] || fail "power analysis failed or a target is missed, see $work/power.log"
