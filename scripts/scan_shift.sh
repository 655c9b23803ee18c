#!/usr/bin/env bash
# Scan shift through every chain of the netlists written from each level's database
set -euo pipefail
cd "$(dirname "$0")/.."

pair_db=${PAIR_DB:-build/flow/pcs_lane_pair/3_3_place.odb}
top_db=${TOP_DB:-build/flow/threadfin_pcs/3_3_place.odb}
work=build/scan
mkdir -p "$work"

for db in "$pair_db" "$top_db"; do
    [[ -s $db ]] || { echo "SCAN FAIL: missing database $db"; exit 1; }
done

# netlists
for level in pair top; do
    db_var=${level}_db
    DB=${!db_var} NETLIST=$work/$level.v openroad -exit -no_init <(printf '%s\n' \
        'read_db $::env(DB)' 'write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} $::env(NETLIST)') \
        > "$work/$level.netlist.log" 2>&1 || { echo "SCAN FAIL: no netlist from ${!db_var}"; exit 1; }
done

# Cell models are made at run time from the kit's RVT models by scripts/reset_xprop.sh's method
cells=$work/cells
mkdir -p "$cells"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for flavour in R L SL; do
    for source in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$cells/$(basename "$source" .v)_$flavour.v"
    done
done

pair_flops=$(grep -c '^ *SDFH' "$work/pair.v" || true)
top_flops=$(grep -c '^ *SDFH' "$work/top.v" || true)

run() {
    local name=$1 expected=$2
    shift 2
    iverilog -g2012 -gno-specify -o "$work/$name.sim" -s scan_shift_tb "$@" "$cells"/*.v \
        tb/models/fakeregfile_128x64.sv tests/scan/scan_shift_tb.v 2> "$work/$name.compile.log" || {
        tail -5 "$work/$name.compile.log"
        echo "SCAN FAIL $name: compile"
        return 1
    }
    vvp -n "$work/$name.sim" | tee "$work/$name.log"
    grep -q '^SCAN PASS' "$work/$name.log" || { echo "SCAN FAIL $name: a chain is broken"; return 1; }
    local total
    total=$(sed -n 's/^SCAN TOTAL //p' "$work/$name.log")
    if [[ $total != "$expected" ]]; then
        echo "SCAN FAIL $name: chains hold $total flops, the netlist has $expected scan flops"
        return 1
    fi
    echo "SCAN PASS $name: $total scan flops on the chains"
}

# The bad case must fail before the real netlists are judged.
if run bad_case 11 tests/cases/scan/bad_chains.v > "$work/bad_case.out" 2>&1; then
    echo "SCAN FAIL: the check passed its bad case tests/cases/scan/bad_chains.v"
    exit 1
fi
echo "scan check rejects its bad case: $(grep -c '^SCAN FAIL chain' "$work/bad_case.log") chains broken"

run pcs_lane_pair "$pair_flops" "$work/pair.v"
run threadfin_pcs $((top_flops + 4 * pair_flops)) -DTOP_LEVEL -Pscan_shift_tb.CHAINS=20 "$work/pair.v" "$work/top.v"
