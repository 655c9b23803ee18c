#!/usr/bin/env bash
# SIGNOFF PASS at both levels, from the sign-off logs that make signoff keeps
set -uo pipefail

status_dir=${1:-build/signoff/status}
status=0
for level in pcs_lane_pair threadfin_pcs; do
    verdict=$(grep -h '^SIGNOFF ' "$status_dir/$level.log" 2>/dev/null | tail -1)
    echo "$level: ${verdict:-no verdict}"
    [[ $verdict == "SIGNOFF PASS $level:"* ]] || status=1
done
exit $status
