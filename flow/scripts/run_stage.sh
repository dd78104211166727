#!/usr/bin/env bash
# Flow stage runner
#
# Usage: run_stage.sh NAME OUTPUT INPUT... -- COMMAND...
# The stage runs again only when the content of an input, or the command, has changed.
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

stamps=build/flow/stamps
logs=build/flow/logs
mkdir -p "$stamps" "$logs"

# Hash the inputs' content and the command. The thread count and the checkout's own path are left
# out, since neither changes the result, so that a stage's output can be taken into another checkout.
command=$(echo "$*" | sed -E 's/(-threads |NUM_CORES=)[0-9]+//g' | sed "s|$PWD/||g")
digest=$({ for input in "${inputs[@]}"; do sha256sum < "$input"; done; echo "$command"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$digest" ]; then
  echo "== $name: inputs unchanged, keeping $output"
  exit 0
fi

# run the stage and record its time
echo "== $name: running"
rm -f "$stamps/$name" "$output"
start=$(date +%s)
"$@" 2>&1 | tee "$logs/$name.log"
elapsed=$(( $(date +%s) - start ))
if [ ! -f "$output" ]; then
  echo "== $name: failed, $output was not written"
  exit 1
fi
echo "$digest" > "$stamps/$name"
echo "$name $elapsed" >> "$logs/stage_times.txt"
echo "== $name: done in $elapsed s"
