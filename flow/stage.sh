#!/usr/bin/env bash
# Flow stage runner

# Usage: stage.sh NAME STAMP SETTINGS --in FILES.. --out FILES.. --run COMMAND..
set -euo pipefail
name=$1
stamp=$2
settings=$3
shift 3

# Split the arguments
inputs=()
outputs=()
part=""
while [ $# -gt 0 ]; do
  case "$1" in
    --in) part=in ;;
    --out) part=out ;;
    --run) shift; break ;;
    *)
      if [ "$part" = in ]; then inputs+=("$1"); else outputs+=("$1"); fi ;;
  esac
  shift
done

# Hash the settings and the content of every input
digest() {
  printf '%s\n' "$settings"
  for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
      echo "$name: missing input $file" >&2
      return 1
    fi
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -c1-64)"
  done
}
sum=$(digest | sha256sum | cut -c1-64)

# Keep the stage when inputs and outputs are unchanged
fresh=1
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  fresh=0
fi
for file in "${outputs[@]}"; do
  if [ ! -f "$file" ]; then
    fresh=0
  fi
done
if [ "$fresh" = 1 ]; then
  echo "$name: inputs unchanged, result kept"
  exit 0
fi

# Run the stage
echo "$name: running"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
"$@"
for file in "${outputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$name: output $file was not written" >&2
    exit 1
  fi
done
echo "$sum" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
