#!/bin/bash
# Draws of the testbench's sustained workloads, on the RTL, outside CI
# Usage: scripts/workload_draws.sh [draws per workload]
# Prints each workload's slowest draws, write and read, and the worst of all.
# FIRST_DRAW sets the first draw, and WORKLOAD runs one workload alone.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
draws=${1:-${DRAWS:-400}}
first_draw=${FIRST_DRAW:-1}
chunk=${DRAW_CHUNK:-25}
jobs=${JOBS:-6}
out=${DRAWS_OUT:-$root/build/workload-draws}
python=${PYTHON_EXE:-python3}
mkdir -p "$out/logs"

fail() {
  echo "FAIL  workload draws: $*"
  exit 1
}

# Bench build from the design description
cd "$root"
sources=$($python -c 'import json; d = json.load(open("design.json")); b = d["bench"]; print(" ".join(d["files"] + b["files"]))') \
  || fail "design.json could not be read"
includes=$($python -c 'import json; d = json.load(open("design.json")); print(" ".join("-I" + i for i in (d.get("inc") or []) + (d["bench"].get("inc") or [])))')
period=$($python -c 'import json; d = json.load(open("design.json")); print(d["clocks"][0]["period_ns"])')
workloads=$(sed -n 's/^localparam int WORKLOADS = \([0-9]*\);/\1/p' tb/zha_tb_tests.svh)
test -n "$workloads" || fail "no workload count in tb/zha_tb_tests.svh"
selected=$(seq 0 $((workloads - 1)))
if [ -n "${WORKLOAD:-}" ]; then
  [ "$WORKLOAD" -ge 0 ] && [ "$WORKLOAD" -lt "$workloads" ] || fail "no workload $WORKLOAD"
  selected=$WORKLOAD
fi
# The testbench tasks make one large function, which did not build in 20 minutes at -O1 or -Os,
# so the generated code builds at -O0.
verilator --binary --timing -j "$jobs" --top-module zha_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
  --Mdir "$out/obj" $includes tb/zha_sram_models.sv tests/xcheck/icg_model.v $sources > "$out/verilator.log" 2>&1 \
  || fail "Verilator build failed (see $out/verilator.log)"

# Draws in chunks, side by side
rm -f "$out"/logs/*.log
last_draw=$((first_draw + draws - 1))
for workload in $selected; do
  for first in $(seq "$first_draw" "$chunk" "$last_draw"); do
    count=$((last_draw - first + 1 < chunk ? last_draw - first + 1 : chunk))
    echo "$workload $first $count"
  done
done | xargs -r -P "$jobs" -L 1 sh -c \
  '"$0/obj/Vzha_tb" +test=workload_draws +workload=$1 +first_draw=$2 +draws=$3 +time_limit_us=$(($3 * 20 + 20)) \
     +period_ns='"$period"' > "$0/logs/w$1_d$2.log" 2>&1' "$out"

# Every run must pass and give all its draws
status=0
for log in "$out"/logs/*.log; do
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "FAIL  $log does not pass"
    status=1
  fi
done
grep -h "^DRAW " "$out"/logs/*.log | sort -n -k2 -k3 > "$out/draws.txt"
found=$(wc -l < "$out/draws.txt")
expected=$(($(echo $selected | wc -w) * draws))
[ "$found" -eq "$expected" ] || { echo "FAIL  $found draws of $expected"; status=1; }

# Slowest draws
awk -v draws="$draws" -v first="$first_draw" '
  { w = $2; if ($4 > write[w]) { write[w] = $4; write_draw[w] = $3 }
    if ($5 > read[w]) { read[w] = $5; read_draw[w] = $3 } count[w]++
    if ($4 > worst_write) worst_write = $4
    if ($5 > worst_read) worst_read = $5 }
  END {
    printf "%-9s %6s %-20s %-20s\n", "workload", "draws", "write (draw)", "read (draw)"
    for (w = 0; w < 100; w++)
      if (w in count) printf "%-9d %6d %.3f (%d)%11s %.3f (%d)\n", w, count[w], write[w], write_draw[w], "", read[w], read_draw[w]
    printf "worst of draws %d to %d: %.3f cycles per write line, %.3f per read line\n", first, first + draws - 1, worst_write, worst_read
  }' "$out/draws.txt" | tee "$out/summary.txt"
exit $status
