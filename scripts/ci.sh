#!/usr/bin/env bash
# Integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - started)) s, last lines:"
    tail -25 "build/ci/$name.log" | sed 's/^/  /'
  fi
}

# Judge the sign-off verdict line, since OPEN and PARTIAL also exit 0
verdict() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ $status -eq 0 ]
}

step model python3 model/check_model.py
step ports make checks-ports

# Start the top's function checks beside the layout steps, since they take most of the time
echo "ci: top-function started in the background"
top_started=$SECONDS
verdict build/ci/top-function.out \
  signoff run signoff/irc_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff/top-function \
  > build/ci/top-function.log 2>&1 &
top_pid=$!

step tile-function verdict build/ci/tile-function.out \
  signoff run signoff/irc_tile.toml --only lock,design,bench -j 4 --out build/ci/signoff/tile-function
step tile-place make tile-place
step tile-equivalence make tile-equivalence
step tile-early verdict build/ci/tile-early.out \
  signoff run signoff/irc_tile.toml --early build/irc_tile/irc_tile_placed.def -j 4 --out build/ci/signoff/tile-early
step top-synth make top-synth
step top-early verdict build/ci/top-early.out \
  signoff run signoff/irc_top.toml --early build/irc_top/synthesis/irc_top.v -j 4 --out build/ci/signoff/top-early
step targets make check-targets

# Collect the top's function checks
if wait "$top_pid"; then
  passed=$((passed + 1))
  echo "ci: top-function passed in $((SECONDS - top_started)) s"
else
  failed=$((failed + 1))
  failures+=(top-function)
  echo "ci: top-function FAILED in $((SECONDS - top_started)) s, last lines:"
  tail -25 build/ci/top-function.log | sed 's/^/  /'
fi

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
