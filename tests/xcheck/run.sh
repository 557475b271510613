#!/bin/sh
# Four-state reset check of the RTL under Icarus Verilog; extra arguments go to vvp
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${XCHECK_BUILD:-build/xcheck}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out/models"

# Icarus cannot parse the edge-sensitive path in the macros' specify blocks, so
# the models are read from the kit with those blocks removed.
models=""
for macro in fakeram_256x64 fakeram7_256x34 fakeram7_256x32; do
  sed '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$out/models/$macro.v"
  models="$models $out/models/$macro.v"
done

if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb $models tests/xcheck/icg_model.v rtl/*.sv \
    tests/xcheck/xcheck_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  exit 1
fi

vvp -n "$out/xcheck.vvp" "$@" > "$out/xcheck.log"
cat "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
