#!/usr/bin/env bash
# Global route overflow from the layout tool's log

# Usage: global_route_overflow.sh LOG
# laypnr routes until no gcell edge is short of tracks. An edge may still exceed the capacity that
# derating leaves (GRT-9010), which only dips into the reserve for detailed routing. The last
# GRT-9010 line of the log gives both counts; an edge that exceeds the derated capacity counts as
# overflow unless that line says every such edge has free tracks.
set -euo pipefail
log=$1

awk '
  /\[INFO GRT-9010\]/ {
    seen = 1
    derated = $3
    short = ($0 ~ /all have free tracks/) ? 0 : derated
  }
  /\[INFO GRT-9038\]/ && / edges short of tracks/ {
    line = $0
    sub(/ edges short of tracks.*/, "", line)
    last_short = line
    sub(/.* /, "", last_short)
  }
  END {
    if (!seen) { derated = 0; short = last_short + 0 }
    printf "global route: %d gcell edges over the derated capacity, %d short of tracks\n", derated, short
    exit (short > 0)
  }
' "$log"
