#!/usr/bin/env bash
# A top SPEF whose net at u_pair2/ctl_enable[0] has a second resistor from its driver straight to the pin
set -euo pipefail
awk '
    /^\*NAME_MAP/ { names = 1 }
    /^\*D_NET/ { names = 0; target = 0; driver = "" }
    names && $2 == "u_pair2" { pin = $1 ":ctl_enable[0]" }
    /^\*I / && $2 == pin && $3 == "I" { target = 1 }
    /^\*I / && $3 == "O" { driver = $2 }
    /^\*END/ && target && driver != "" { print "9999 " driver " " pin " 50"; found = 1 }
    { print }
    END { if (!found) { print "no driven net at u_pair2/ctl_enable[0]" > "/dev/stderr"; exit 1 } }
' "$1" > "$2"
