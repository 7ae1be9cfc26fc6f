#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
model=${1:-$root/model/elastic_buffer.m}
work=$root/build/model
limit=300

if ! command -v rumur >/dev/null 2>&1; then
  echo "run_model: rumur not found (Debian package rumur)" >&2
  exit 1
fi
if [ ! -f "$model" ]; then
  echo "run_model: no model at $model" >&2
  exit 1
fi
mkdir -p "$work"

# check one configuration, expect is pass or fail
check() {
  local name=$1 expect=$2 source=$3
  local log=$work/$name.log
  rumur --threads 4 --value-type int16_t --output "$work/$name.c" "$source" || return 1
  gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 1
  local status=0
  timeout --kill-after=10 "$limit" "$work/$name" >"$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "run_model: $name ran past $limit s" >&2
    return 1
  fi
  local summary
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" || true)
  if [ -z "$summary" ]; then
    echo "run_model: $name gave no state count (exit $status), see $log" >&2
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
      grep -A3 'error trace for' "$log" >&2 || true
      echo "run_model: $name failed, see $log" >&2
      return 1
    fi
  else
    if [ "$status" -eq 0 ] || ! grep -q 'error trace for' "$log"; then
      echo "run_model: $name was expected to fail and did not" >&2
      return 1
    fi
  fi
  echo "$name: $expect as expected,$summary"
}

# write one configuration of the model, each setting as NAME=value
configure() {
  local source=$1 target=$2
  shift 2
  cp "$source" "$target"
  local setting name value
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $name: " "$target"; then
      echo "run_model: no constant $name in $source" >&2
      return 1
    fi
    if grep -q "^  $name: $value;" "$target"; then
      echo "run_model: $name is already $value in $target" >&2
      return 1
    fi
    sed -i -e "s/^  $name: .*;/  $name: $value;/" "$target"
  done
}

# the full model does not finish within the limit, so it is checked in three parts
lagging_lane_reset=(MAX_SKEW=0 WINDOW=2 FRAME=5 TAGS=10 CORE_RESETS=false LEADING_LANE_RESETS=false NESTED_LANE_RESETS=false
  SINGLE_LANE_RESET=true RESET_WHEN_ALIGNED=true FULL_JUMP_ONLY=true RESYNC_REQUESTS=false PROGRESS=false)
core_reset=(LANE_RESETS=false PROGRESS=false)
power_up=(LANE_RESETS=false CORE_RESETS=false RESYNC_REQUESTS=false)

part() {
  local name=$1 expect=$2 source=$3
  shift 3
  configure "$source" "$work/$name.m" "$@" || return 1
  check "$name" "$expect" "$work/$name.m"
}

# every part runs, so one report gives all figures
failed=0

part lagging_lane_reset pass "$model" "${lagging_lane_reset[@]}" || failed=$((failed + 1))
part core_reset pass "$model" "${core_reset[@]}" || failed=$((failed + 1))
part power_up pass "$model" "${power_up[@]}" || failed=$((failed + 1))

# each variant removes one protection and must be caught
part no_window fail "$model" "${power_up[@]}" WINDOWED=false || failed=$((failed + 1))
part no_extra_stage fail "$model" "${lagging_lane_reset[@]}" EXTRA_STAGE=false || failed=$((failed + 1))
part short_lane_reset fail "$model" "${lagging_lane_reset[@]}" MIN_LANE_RESET=0 || failed=$((failed + 1))

if [ "$failed" -ne 0 ]; then
  echo "run_model: $failed of 6 parts did not give the expected result" >&2
  exit 1
fi
