#!/usr/bin/env bash
# usage: scripts/scan_shift.sh OUT_DIR BENCH_TOP CHAIN_LISTING DATABASE [DATABASE ...]
set -euo pipefail

out=$1
bench=$2
listing=$3
shift 3
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# netlists of the databases, every Vt mapped to the RVT model of the same function
netlists=()
for database in "$@"; do
  name=$(basename "$database" .odb)
  ODB=$database NETLIST=$out/$name.raw.v openroad -no_init -no_splash -exit scripts/scan_netlist.tcl \
    > "$out/$name.netlist.log" 2>&1
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$out/$name.raw.v" > "$out/$name.v"
  netlists+=("$out/$name.v")
done

lengths=$(awk '/^chain/ { printf "+length%s=%s ", $2, $3 }' "$listing")
if [ -z "$lengths" ]; then
  echo "SCAN FAIL: no chains in $listing"
  exit 1
fi

iverilog -g2012 -o "$out/scan.vvp" -s "$bench" -Itb rtl/fre_pkg.sv "${netlists[@]}" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v tb/fre_sequential_cells.v "tb/$bench.sv" \
  2> "$out/compile.log"

vvp -n "$out/scan.vvp" $lengths | tee "$out/run.log"
tail -n 2 "$out/run.log" | grep -q "^SCAN PASS"
