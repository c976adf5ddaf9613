#!/usr/bin/env bash
# Placed design check verdict

# Usage: check_log.sh KNOWN_LINES LOG
# Every line of the log must be understood: a finding, its detail lines, or a line that the known
# list of the layout tool allows. Any other warning, error or line fails, and so does a missing finding.
set -euo pipefail
known=$1
log=$2

awk '
  BEGIN {
    split("constraints macros placement supplies grid", wanted, " ")
    failed = 0
    count = 0
  }
  FNR == NR {
    if ($0 !~ /^#/ && $0 !~ /^ *$/) { allowed[++count] = $0 }
    next
  }
  /^check: reading / { next }
  /^check: [a-z_A-Z]+ (pass|fail|figure) / {
    seen[$2] = 1
    if ($3 == "fail") { failed = 1; print "FAIL " substr($0, 8); detail = 1; next }
    if ($3 == "figure") { print "figure " $2 " " $4; detail = 0; next }
    print "pass " $2; detail = 0; next
  }
  /^  / && detail { print "     " $0; next }
  /^ *$/ { next }
  {
    for (i = 1; i <= count; i++) {
      if ($0 ~ allowed[i]) { next }
    }
    failed = 1
    print "FAIL unparsed line: " $0
  }
  END {
    for (i in wanted) {
      if (!(wanted[i] in seen)) { failed = 1; print "FAIL no finding for " wanted[i] }
    }
    exit failed
  }
' "$known" "$log"
