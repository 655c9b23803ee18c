#!/usr/bin/env bash
# A top netlist whose station register of u_pair1/sts_ready[1] takes the crossing through a three-input gate
set -euo pipefail
perl -0777 -pe '
    /\\u_station1\/sts_ready\[1\]\S*\s*\([^;]*?\.D\((\S+)\s*\)/s or die "no station register of u_pair1/sts_ready[1]\n";
    my $net = $1;
    my $count = s{\b(AND|OR)2x\w+?_ASAP7_75t_(\w+)(\s+\S+\s*\(\s*\.A\([^()]*\),\s*\.B\(([^()]*?)\s*\),\s*)(\.Y\(\Q$net\E\s*\)\);)}
                 {${1}3x1_ASAP7_75t_$2$3.C($4 ),\n    $5}s;
    $count == 1 or die "no two-input gate drives $net\n";
' "$1" > "$2"
