#!/usr/bin/env bash
# usage: scripts/xcheck.sh OUT_DIR TOP_NETLIST TILE_NETLIST [plusargs]
set -euo pipefail

out=$1
top_netlist=$2
tile_netlist=$3
shift 3
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# the kit's cell models, four-state, without timing
iverilog -g2012 -o "$out/xcheck.vvp" -s fre_top_xcheck_tb \
  rtl/fre_pkg.sv "$top_netlist" "$tile_netlist" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v \
  tb/fre_top_xcheck_tb.sv 2> "$out/compile.log"

vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
tail -n 2 "$out/run.log" | grep -q "^XCHECK PASS"
