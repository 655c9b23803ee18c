#!/usr/bin/env bash
# Static IR drop of the partition and the top added up per rail
set -euo pipefail
cd "$(dirname "$0")/.."

pair_report=${PAIR_SIGNOFF:-build/signoff/pcs_lane_pair}/report.json
top_report=${TOP_SIGNOFF:-build/signoff/threadfin_pcs}/report.json
limit=${IR_LIMIT_PCT:-2.5}
mkdir -p build/flat

# Each level's drop per rail is read from its sign-off report, as the ir items give it.
sum() {
    python3 - "$1" "$2" "$limit" <<'EOF'
import json, re, sys

pair_path, top_path, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
drops = {}
problems = []
for level, path in (("partition", pair_path), ("top", top_path)):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        problems.append(f"{level}: no report at {path} ({error})")
        continue
    check = report.get("checks", {}).get("ir", {})
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = drops.setdefault(item["name"][5:], {})
        found = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if found:
            rail[level] = float(found.group(1))
    figure = report.get("figures", {}).get("ir_drop_pct")
    shown = "missing" if figure is None else f"{figure:.3f}%"
    print(f"{level}: ir_drop_pct {shown}, ir check {check.get('status', 'not run')} ({path})")

if not drops:
    problems.append("no rail has a drop figure")
failed = bool(problems)
for rail in sorted(drops):
    pair = drops[rail].get("partition")
    top = drops[rail].get("top")
    if pair is None or top is None:
        failed = True
        missing = " or ".join(level for level in ("partition", "top") if level not in drops[rail])
        print(f"IR FAIL {rail}: no figure for the {missing}")
        continue
    total = pair + top
    verdict = "PASS" if total <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"IR {verdict} {rail}: partition {pair:.2f}% + top {top:.2f}% = {total:.2f}% (limit {limit}%)")
for problem in problems:
    print(f"IR FAIL: {problem}")
sys.exit(1 if failed else 0)
EOF
}

# The case with a high partition figure must fail before the real reports are judged.
case=tests/cases/flat/ir_high
if sum "$case/pcs_lane_pair.json" "$case/threadfin_pcs.json" > build/flat/ir_case.log \
    || ! grep -q '^IR FAIL VDD: partition 1.90% + top 0.90% = 2.80%' build/flat/ir_case.log; then
    echo "IR FAIL: the sum did not reject its case $case"
    exit 1
fi

sum "$pair_report" "$top_report"
