#!/bin/bash
# Build and check the Murphi models under build/model (usage: run_models.sh [--lanes 2])
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=4
limit=300
lanes=4
if [ "${1:-}" = "--lanes" ]; then
  lanes=${2:?}
fi

for tool in rumur cc timeout sed grep; do
  if ! command -v $tool > /dev/null; then
    echo "run_models: $tool not found (apt-get install rumur)" >&2
    exit 1
  fi
done
mkdir -p "$out"

# configure NAME FILE SETTING...: copy FILE to NAME.m with each "CONSTANT: value" set
configure() {
  local name=$1 file=$2
  shift 2
  cp "$file" "$out/$name.m" || exit 1
  for setting in "$@"; do
    local constant=${setting%%:*}
    if [ "$(grep -c "^  $constant: " "$out/$name.m")" != 1 ]; then
      echo "run_models: constant $constant not found in $file" >&2
      exit 1
    fi
    sed -i "s/^  $constant: .*;/  $setting;/" "$out/$name.m"
  done
}

# check NAME DEADLOCK: build and run NAME.m, fail on any error, time-out or unparsed result
check() {
  local name=$1 deadlock=$2
  rumur --quiet --threads $threads --pack-state off --deadlock-detection $deadlock \
    --output "$out/$name.c" "$out/$name.m" || { echo "run_models: $name: rumur failed" >&2; exit 1; }
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "run_models: $name: cc failed" >&2; exit 1; }
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status = 124 ]; then
    echo "run_models: $name: time-out after $limit s" >&2
    exit 1
  fi
  local summary
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$out/$name.log")
  if [ $status != 0 ] || ! grep -q 'No error found' "$out/$name.log" || [ -z "$summary" ]; then
    echo "run_models: $name: failed (exit $status), see $out/$name.log" >&2
    exit 1
  fi
  echo "$name: $(echo $summary)"
}

configure protocol "$root/model/protocol.m"
check protocol stuck

configure pipeline_errant "$root/model/pipeline.m" "LANES: $lanes" "ERRANT_SOURCE: true" "MASK_CLEARS: false"
check pipeline_errant off

configure pipeline_clears "$root/model/pipeline.m" "LANES: $lanes" "ERRANT_SOURCE: false" "MASK_CLEARS: true"
check pipeline_clears off
