#!/usr/bin/env bash
# Flat timing of both levels at SS and FF in func and shift, with the boundary skew and the partition budgets
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/flat}
jobs=${FLAT_JOBS:-4}
pair_signoff=${PAIR_SIGNOFF:-build/signoff/pcs_lane_pair}
top_signoff=${TOP_SIGNOFF:-build/signoff/threadfin_pcs}
top_netlist=${TOP_NETLIST:-build/flow/threadfin_pcs/6_final.v}
instances=${FLAT_INSTANCES:-u_pair0 u_pair1 u_pair2 u_pair3}
copies=$(wc -w <<< "$instances")
mkdir -p "$out/case/wrong_design" "$out/case/stale" "$out/case/unreadable_budget" "$out/case/crossing"
rm -f "$out"/flat_* "$out"/skew_* "$out"/budget_* "$out"/case/*/flat_* "$out"/case/*/skew_* "$out"/case/*/budget_* \
    "$out"/case/*/*.v "$out"/case/*/*.spef

[[ -n ${FLOW_HOME:-} ]] || { echo "FLAT FAIL: FLOW_HOME is not set"; exit 1; }
command -v sta >/dev/null || { echo "FLAT FAIL: no sta"; exit 1; }

# One session a mode and corner, writing into its own folder. The log keeps the first 20
# warnings of each kind, because a SPEF of another layout gives millions.
session() {
    local mode=$1 corner=$2 folder=$3 pair_spef=$4 skew=$5
    local budget=${6:-flow/pcs_lane_pair/pcs_lane_pair.budget.toml} netlist=${7:-$top_netlist}
    local top_spef=${8:-$top_signoff/parasitics/$corner.spef}
    local start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SKEW=$skew FLAT_OUT=$folder FLAT_BUDGET=$budget \
    PAIR_SPEF=$pair_spef TOP_SPEF=$top_spef TOP_NETLIST=$netlist \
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

# So must a budget file with a line that the reader does not know.
session func SS "$out/case/unreadable_budget" "$pair_signoff/parasitics/SS.spef" 0 tests/cases/flat/unreadable.budget.toml
if ! grep -q '^FLAT FAIL func SS: .*unreadable.budget.toml: line [0-9]* is not understood' \
        "$out/case/unreadable_budget/flat_func_SS.txt"; then
    echo "FLAT FAIL: the budget reader accepted tests/cases/flat/unreadable.budget.toml"
    exit 1
fi

# The stale partition SPEF runs beside the real sessions and must fail on annotation. The
# crossing case must fail the boundary skew on a station register behind a three-input gate,
# the budget on every reg_wdata port, whose budget it cuts to 50 ps, and the measurement at the
# pin of u_pair2/ctl_enable[0], whose top net it closes into a loop.
tests/cases/flat/stale_spef.sh "$pair_signoff/parasitics/SS.spef" "$out/case/stale/SS.spef" || {
    echo "FLAT FAIL: no partition SPEF in $pair_signoff/parasitics"
    exit 1
}
tests/cases/flat/gated_crossing.sh "$top_netlist" "$out/case/crossing/threadfin_pcs.v" || {
    echo "FLAT FAIL: tests/cases/flat/gated_crossing.sh found no station register to gate in $top_netlist"
    exit 1
}
tests/cases/flat/looped_net.sh "$top_signoff/parasitics/SS.spef" "$out/case/crossing/threadfin_pcs.spef" || {
    echo "FLAT FAIL: tests/cases/flat/looped_net.sh found no net to loop in $top_signoff/parasitics/SS.spef"
    exit 1
}
running=0
for run in "func SS $out/case/stale $out/case/stale/SS.spef 0" \
           "func SS $out/case/crossing $pair_signoff/parasitics/SS.spef 1 tests/cases/flat/tight.budget.toml $out/case/crossing/threadfin_pcs.v $out/case/crossing/threadfin_pcs.spef" \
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
case_summary=$out/case/crossing/flat_func_SS.txt
if ! grep -q '^SKEW FAIL u_pair1 SS: .* 1 unpaired)' "$case_summary" \
        || ! grep -q '^  u_pair1/sts_ready\[1\]: no register pair' "$case_summary"; then
    echo "FLAT FAIL: the boundary skew paired u_pair1/sts_ready[1] through the gate of tests/cases/flat/gated_crossing.sh"
    status=1
fi
for instance in $instances; do
    ports=$(grep -c "^  $instance/reg_wdata\[[0-9]*\] *input" "$out/case/crossing/budget_func_SS.txt" || true)
    flagged=$(grep -c "^  $instance/reg_wdata\[[0-9]*\]: .*late arrival" "$case_summary" || true)
    if [[ ${ports:-0} == 0 || $flagged != "$ports" ]]; then
        echo "FLAT FAIL: tests/cases/flat/tight.budget.toml flagged $flagged of $ports reg_wdata ports of $instance"
        status=1
    fi
done
if ! grep -q '^  u_pair2/ctl_enable\[0\]: .*not measured at the pin (the RC network has a loop' "$case_summary"; then
    echo "FLAT FAIL: the budget measured u_pair2/ctl_enable[0] through the loop of tests/cases/flat/looped_net.sh"
    status=1
fi

# results
for mode in func shift; do
    for corner in SS FF; do
        summary=$out/flat_${mode}_$corner.txt
        if ! grep -q '^FLAT PASS' "$summary"; then
            status=1
        fi
        if ! grep -q "^BUDGET PASS $mode $corner:" "$summary"; then
            status=1
        fi
        grep -hE '^(FLAT|SKEW|BUDGET) ' "$summary" || echo "FLAT FAIL $mode $corner: no result, see $out/flat_${mode}_$corner.log"
        grep -q "^BUDGET [A-Z]* $mode $corner: [0-9]* of " "$summary" \
            || echo "BUDGET FAIL $mode $corner: no budget result, see $out/flat_${mode}_$corner.log"
    done
done
for corner in SS FF; do
    if [[ $(grep -c '^SKEW PASS' "$out/flat_func_$corner.txt") != "$copies" ]]; then
        status=1
    fi
done
cat "$out"/flat_*.time "$out"/case/*/flat_*.time
exit $status
