#!/usr/bin/env bash
# A partition SPEF that has lost every tenth net, like one extracted from an older layout
set -euo pipefail
awk '/^\*D_NET/ { count++; drop = count % 10 == 0 } !drop { print } /^\*END/ { drop = 0 }' "$1" > "$2"
