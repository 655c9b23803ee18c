#!/usr/bin/env bash
# Flat timing of both levels at SS and FF in func and shift, with the boundary skew
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/flat}
jobs=${FLAT_JOBS:-4}
pair_signoff=${PAIR_SIGNOFF:-build/signoff/pcs_lane_pair}
top_signoff=${TOP_SIGNOFF:-build/signoff/threadfin_pcs}
copies=$(wc -w <<< "${FLAT_INSTANCES:-u_pair0 u_pair1 u_pair2 u_pair3}")
mkdir -p "$out/case/wrong_design" "$out/case/stale"
rm -f "$out"/flat_* "$out"/skew_* "$out"/case/*/flat_* "$out"/case/*/skew_*

[[ -n ${FLOW_HOME:-} ]] || { echo "FLAT FAIL: FLOW_HOME is not set"; exit 1; }
command -v sta >/dev/null || { echo "FLAT FAIL: no sta"; exit 1; }

# One session a mode and corner, writing into its own folder. The log keeps the first 20
# warnings of each kind, because a SPEF of another layout gives millions.
session() {
    local mode=$1 corner=$2 folder=$3 pair_spef=$4 skew=$5
    local start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SKEW=$skew FLAT_OUT=$folder \
    PAIR_SPEF=$pair_spef TOP_SPEF=$top_signoff/parasitics/$corner.spef \
        sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 \
        | awk '/^Warning/ && ++seen[$2] > 20 { next } { print }' > "$folder/flat_${mode}_$corner.log" || true
    echo "$folder $mode $corner: $((SECONDS - start)) s" > "$folder/flat_${mode}_$corner.time"
}

# The top's SPEF given for the partition must stop the run before anything is read.
[[ -s $top_signoff/parasitics/SS.spef ]] || { echo "FLAT FAIL: missing $top_signoff/parasitics/SS.spef"; exit 1; }
session func SS "$out/case/wrong_design" "$top_signoff/parasitics/SS.spef" 0
if ! grep -q '^FLAT FAIL func SS: .* is not a SPEF of pcs_lane_pair' "$out/case/wrong_design/flat_func_SS.txt"; then
    echo "FLAT FAIL: the check accepted the top's SPEF as the partition's"
    exit 1
fi

# The stale partition SPEF runs beside the real sessions and must fail on annotation.
tests/cases/flat/stale_spef.sh "$pair_signoff/parasitics/SS.spef" "$out/case/stale/SS.spef" || {
    echo "FLAT FAIL: no partition SPEF in $pair_signoff/parasitics"
    exit 1
}
running=0
for run in "func SS $out/case/stale $out/case/stale/SS.spef 0" \
           "func SS $out $pair_signoff/parasitics/SS.spef 1" \
           "func FF $out $pair_signoff/parasitics/FF.spef 1" \
           "shift SS $out $pair_signoff/parasitics/SS.spef 0" \
           "shift FF $out $pair_signoff/parasitics/FF.spef 0"; do
    if ((running >= jobs)); then
        wait -n
        running=$((running - 1))
    fi
    session $run &
    running=$((running + 1))
done
wait

status=0
if ! grep -q '^FLAT FAIL func SS: .* loaded nets have no parasitics' "$out/case/stale/flat_func_SS.txt"; then
    echo "FLAT FAIL: the stale partition SPEF of tests/cases/flat/stale_spef.sh was accepted"
    status=1
fi

# results
for mode in func shift; do
    for corner in SS FF; do
        summary=$out/flat_${mode}_$corner.txt
        if ! grep -q '^FLAT PASS' "$summary"; then
            status=1
        fi
        grep -hE '^(FLAT|SKEW) ' "$summary" || echo "FLAT FAIL $mode $corner: no result, see $out/flat_${mode}_$corner.log"
    done
done
for corner in SS FF; do
    if [[ $(grep -c '^SKEW PASS' "$out/flat_func_$corner.txt") != "$copies" ]]; then
        status=1
    fi
done
cat "$out"/flat_*.time "$out"/case/*/flat_*.time
exit $status
