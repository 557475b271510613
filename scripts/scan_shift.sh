#!/bin/bash
# Scan shift simulation of every chain on the netlist of a database
# Usage: CHAIN_ORDER=build/flow/scan_chains.txt scripts/scan_shift.sh [database]
# SCAN_NETLIST replaces the netlist written from the database, while the
# expected chains still come from the database and the chain order.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-${TARGET_DB:-build/flow/6_final.odb}}
out=${TARGET_OUT:-build/targets/scan}
threads=${THREADS:-2}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=$platform/lib/NLDM
report=$out/report.txt
mkdir -p "$out"
status=0

fail() {
  echo "FAIL  scan shift: $*" | tee -a "$report"
  exit 1
}

echo "database: $database" | tee "$report"

# Chain order and netlist
TARGET_DB=$database TARGET_OUT=$out openroad -no_init -no_splash -exit "$root/scripts/scan_chains.tcl" > "$out/chains.log" 2>&1
chains_status=$?
grep -E "^(PASS|FAIL|netlist|chain order)" "$out/chains.log" | tee -a "$report"
test -s "$out/chains.svh" || fail "no chain order from $database (see $out/chains.log)"
grep -q "^PASS  chains" "$out/chains.log" || status=1
[ $chains_status -eq 0 ] || status=1

netlist=${SCAN_NETLIST:-$out/netlist.v}
test -s "$netlist" || fail "netlist $netlist is missing"
echo "simulated netlist: $netlist" | tee -a "$report"

# Cell models
# Every Vt of the standard cells from their Liberty, the clock gates from our
# own model, and the macros as empty shells, since no macro is on a chain.
models=$out/models
mkdir -p "$models"
{
  for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
      echo "read_liberty -ignore_miss_func $libs/asap7sc7p5t_$group"
    done
  done
  echo "write_verilog -noattr $models/cells.v"
  echo "design -reset"
  for macro in fakeram_256x64 fakeram7_256x34 fakeram7_256x32; do
    echo "read_liberty -lib $libs/$macro.lib"
  done
  echo "write_verilog -noattr -blackboxes $models/macros.v"
} > "$models/models.ys"
yosys -q -s "$models/models.ys" > "$models/yosys.log" 2>&1 || fail "Yosys could not read the Liberty files (see $models/yosys.log)"

{
  cat "$root/scripts/scan_icg.v"
  for vt in LVT RVT SLVT; do
    grep -o "cell (ICG[A-Za-z0-9_]*)" "$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" | sed 's/cell (\(.*\))/`ZHA_ICG_MODEL(\1)/'
  done
} > "$models/icg.v"

# Physical cells (taps, fill, decap) have no Liberty view and no signal pins
# in the netlist, so they get empty modules. Any other cell without a model fails.
{
  cat "$models/cells.v" "$models/macros.v" | grep -o "^module [A-Za-z0-9_]*" | awk '{print $2}'
  sed -n 's/^`ZHA_ICG_MODEL(\(.*\))/\1/p' "$models/icg.v"
} | sort -u > "$models/defined.txt"
awk '/^ +[A-Za-z][A-Za-z0-9_]* +[^ ]+ *\(/ { print $1, ($0 ~ /\( *\);/) ? "empty" : "pins" }' "$netlist" | sort -u > "$models/used.txt"
: > "$models/physical.v"
missing=""
while read -r cell kind; do
  [ "$cell" = "wire" ] && continue
  grep -qx "$cell" "$models/defined.txt" && continue
  if [ "$kind" = empty ]; then
    echo "module $cell (); endmodule" >> "$models/physical.v"
  else
    missing="$missing $cell"
  fi
done < "$models/used.txt"
[ -z "$missing" ] || fail "cells without a model:$missing"

# Build and run
obj=$out/obj
rm -rf "$obj"
verilator --binary --timing -j "$threads" --x-assign fast --x-initial fast \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-LATCH \
  --top-module scan_shift_tb -I"$out" --Mdir "$obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$models/cells.v" "$models/icg.v" "$models/macros.v" "$models/physical.v" "$netlist" \
  "$root/scripts/scan_shift_tb.sv" > "$out/verilator.log" 2>&1 \
  || fail "Verilator build failed (see $out/verilator.log)"
"$obj/Vscan_shift_tb" > "$out/simulation.log" 2>&1 || fail "simulation stopped (see $out/simulation.log)"
grep -E "^(PASS|FAIL)" "$out/simulation.log" | tee -a "$report"
grep -q "^PASS  shift:" "$out/simulation.log" || status=1

if [ $status -ne 0 ]; then
  echo "FAIL  scan shift" | tee -a "$report"
  exit 1
fi
echo "PASS  scan shift" | tee -a "$report"
