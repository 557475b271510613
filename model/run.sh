#!/bin/sh
# Check the Murphi models of the ordering protocol with rumur.
#   model/run.sh            every model and size, fails on any error or time-out
#   model/run.sh mutants    each deliberately broken rule must be caught
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=300
mkdir -p "$out"
status=0

# Build one model variant. $3 is a sed script applied to the model, $4 the
# deadlock mode.
build() {
    target=$out/$1
    sed -e "$3" "$root/model/$2" > "$target.m"
    rumur --quiet --threads $threads --deadlock-detection "$4" \
        --output "$target.c" "$target.m"
    cc -O2 -mcx16 -o "$target" "$target.c" -lpthread
}

# Run one variant. Unreached cover properties count as errors in rumur's
# summary, so they are subtracted here and checked over all sizes instead.
run() {
    name=$1
    start=$(date +%s)
    rc=0
    timeout $limit "$out/$name" > "$out/$name.log" 2>&1 || rc=$?
    seconds=$(( $(date +%s) - start ))
    if [ $rc -eq 124 ]; then
        echo "FAIL $name: no result within $limit s"
        return 1
    fi
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log")
    if [ -z "$states" ]; then
        echo "FAIL $name: no state count in $out/$name.log (exit code $rc)"
        return 1
    fi
    if grep -q "No error found" "$out/$name.log"; then
        errors=0
    else
        errors=$(sed -n 's/^[[:space:]]*\([0-9]*\) error(s) found.*/\1/p' "$out/$name.log")
    fi
    unreached=$(grep -c 'cover ".*" not hit' "$out/$name.log" || true)
    if [ -z "$errors" ] || [ "$errors" -ne "$unreached" ]; then
        echo "FAIL $name: $(grep -A2 'error trace for' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')"
        return 1
    fi
    echo "PASS $name: $states states in $seconds s"
}

# Model sizes. The pipeline model runs at four sizes, each reaching cases that
# the others cannot reach within the time limit.
messages='s/^  REQUESTS: .*/  REQUESTS: 2;/'
reorder='s/^  READ_LINES: .*/  READ_LINES: 4;/'
stress='s/^  READ_LINES: .*/  READ_LINES: 4;/; s/^  STAGING_DEPTH: .*/  STAGING_DEPTH: 1;/; s/^  FAIR_LIMIT: .*/  FAIR_LIMIT: 1;/'
writes='s/^  READ_LINES: .*/  READ_LINES: 2;/; s/^  WRITE_LINES: .*/  WRITE_LINES: 2;/'
credit='s/^  READ_LINES: .*/  READ_LINES: 2;/; s/^  POSTED_LINES: .*/  POSTED_LINES: 2;/; s/^  REQ_CREDITS: .*/  REQ_CREDITS: 2;/; s/^  RSP_CREDITS: .*/  RSP_CREDITS: 2;/'

if [ "${1:-}" = "mutants" ]; then
    # name, model, edit, size, expected message
    while IFS='|' read -r name source edit size expect; do
        [ -z "$name" ] && continue
        build "mutant_$name" "$source" "$size; $edit" "$( [ "$source" = messages.m ] && echo stuck || echo stuttering )"
        if sed -e "$size" "$root/model/$source" | cmp -s - "$out/mutant_$name.m"; then
            echo "FAIL mutant $name: the edit did not apply"; status=1; continue
        fi
        rc=0
        timeout $limit "$out/mutant_$name" > "$out/mutant_$name.log" 2>&1 || rc=$?
        if grep -q "$expect" "$out/mutant_$name.log"; then
            echo "CAUGHT mutant $name: $expect"
        else
            echo "FAIL mutant $name: not caught (exit code $rc)"
            status=1
        fi
    done <<EOF
ordered-write-passes|messages.m|s/-> order_recorded & order_head = order_mark)/-> order_recorded)/|$messages|ordered write performed before an earlier posted write
no-walker-rule|messages.m|/& !blocked_by(write_queue\[0\], read_queue, read_count)/d|$messages|out of request order
credits-kept-at-link-reset|messages.m|s/credits\[d\]\[c\] := 0;/credits[d][c] := capacity(c);/|$messages|credits are conserved
head-bits-miss-same-cycle-write|pipeline.m|s/\(streams\[t\].h0_written\[\([01]\)\] := slots\[streams\[t\].h0\].written\[[01]\]\);/\1 \& !written_now[streams[t].h0][\2];/|$reorder|drain idles while a head line is in its macros
no-same-cycle-write-in-compare|pipeline.m|s/east_other_now := write_now \& bank_write.slot = east.slot \& bank_write.beat = 1 - east.beat;/east_other_now := false;/|$reorder|completing beat missed its read cycle
write-ignores-start|pipeline.m|s/(start_reads \& start_bank = write_bank)) then$/(false)) then/|$reorder|bank read and written in one cycle
beat-0-head-blocks-older-head|pipeline.m|s/^    if !half.valid then$/    if !half.valid \& !blocked then/|$reorder|completing beat missed its read cycle
credit-return-lost-when-taken|pipeline.m|s/credits\[y\]\[READ\] := credits\[y\]\[READ\] - 1 + pulse_req\[y\];/credits[y][READ] := credits[y][READ] - 1;/|$credit|deadlock
EOF
    exit $status
fi

build messages messages.m "$messages" stuck
run messages || status=1

for size in reorder stress writes credit; do
    eval "edit=\$$size"
    build "pipeline_$size" pipeline.m "$edit" stuttering
    run "pipeline_$size" || status=1
done

# every cover property of the pipeline model is reached at some size
for cover in $(sed -n 's/^cover "\(.*\)".*/\1/p' "$root/model/pipeline.m" | tr ' ' '_'); do
    text=$(echo "$cover" | tr '_' ' ')
    if ! grep -q "cover \"$text\" hit" "$out"/pipeline_*.log; then
        echo "FAIL cover \"$text\" reached at no size"
        status=1
    fi
done

exit $status
