#!/bin/bash
# Build and run the Murphi models with rumur.
#
#   model/run.sh [OUTPUT_DIR] [NAME=VALUE ...]
#
# OUTPUT_DIR defaults to $MODEL_BUILD, then to build/model under the
# repository root. A NAME=VALUE pair overrides a constant in the build copy
# of every model that has it, to reproduce a counterexample, for example
# model/run.sh /tmp/model FORWARD_REGISTERS=2

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
if [ $# -gt 0 ] && [[ $1 != *=* ]]; then
  out=$1
  shift
fi
overrides=("$@")

threads=2
limit=300

# check name, model, constants of its set-up
checks=(
  "tile_link tile_link"
  "summary_forwarding summary_pipeline"
  "summary_merge summary_pipeline BLOCKS=1 BACK_TO_BACK=false ALL_QUADS=true MAX_DEPTH=4"
)

mkdir -p "$out" || exit 1
if ! command -v rumur >/dev/null; then
  echo "rumur not found"
  exit 1
fi

status=0
for check in "${checks[@]}"; do
  read -r name model setup <<< "$check"
  src=$out/$name.m
  cp "$root/model/$model.m" "$src"
  for pair in $setup "${overrides[@]}"; do
    sed -i "s/^\(\s*${pair%%=*}:\).*;/\1 ${pair#*=};/" "$src"
  done

  # build
  if ! rumur "$src" --output "$out/$name.c" --threads $threads --quiet \
         --pack-state off --set-capacity 536870912 \
     || ! cc -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread; then
    echo "$name: FAIL (build)"
    status=1
    continue
  fi

  # check
  start=$(date +%s)
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^\s*\([0-9]*\) states, [0-9]* rules fired.*/\1/p' "$out/$name.log")
  if [ $rc -eq 124 ]; then
    verdict="FAIL (no result within $limit s)"
  elif [ $rc -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    verdict="PASS"
  else
    reason=$(sed -n -e '/error trace for the error/,/[^[:space:]]/{/error trace/d;/[^[:space:]]/p}' \
                    -e '/liveness property .* violated/p' "$out/$name.log" | head -1 | sed 's/^\s*//')
    verdict="FAIL (${reason:-exit code $rc})"
  fi
  [ "$verdict" = PASS ] || status=1
  printf '%-20s %10s states %4d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
done

exit $status
