#!/usr/bin/env bash
# Protocol model check of the link and the receive pipeline (rumur)
set -euo pipefail

usage="usage: model/murphi/run.sh [build-folder] [link:VARIANT] [pipeline:VARIANT]"
source_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
build=${1:-build/model}
if [ $# -gt 0 ]; then
  shift
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done

# A variant switches on one rule change in a model and runs only that model
declare -A variant=()
for argument in "$@"; do
  case "$argument" in
    link:[0-9] | pipeline:[0-9]) variant[${argument%%:*}]=${argument#*:} ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

# Runs: model, run name, constant settings
runs=(
  "link steady DATA_SIDES=1 BUDGET=0 RESTARTS=0"
  "link restart DATA_SIDES=1 BUDGET=9 RESTARTS=2"
  "link start DATA_SIDES=2 BUDGET=1 RESTARTS=2"
  "link twoway DATA_SIDES=2 BUDGET=2 RESTARTS=0"
  "pipeline cycle"
)
limit=${MODEL_TIME_LIMIT:-300}
threads=4

mkdir -p "$build"
build=$(cd "$build" && pwd)

failures=0
summary="$build/summary.txt"
printf '%-9s %-8s %-7s %10s %11s %8s  %s\n' model run variant states rules seconds result | tee "$summary"

for entry in "${runs[@]}"; do
  read -r model name settings <<<"$entry"
  if [ ${#variant[@]} -gt 0 ] && [ -z "${variant[$model]:-}" ]; then
    continue
  fi
  chosen=${variant[$model]:-0}
  stem="$build/$model-$name-v$chosen"

  # Generate the model with this run's constants
  cp "$source_dir/$model.m" "$stem.m"
  for setting in $settings VARIANT=$chosen; do
    constant=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $constant: [0-9]*;" "$stem.m")" -ne 1 ]; then
      echo "run.sh: constant $constant not found once in $model.m" >&2
      exit 2
    fi
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$stem.m"
  done

  result=""
  if ! rumur --threads "$threads" --deadlock-detection stuttering --colour off \
      --output "$stem.c" "$stem.m" >"$stem.rumur.log" 2>&1; then
    result="rumur failed, see $stem.rumur.log"
  elif ! cc -O2 -mcx16 -o "$stem" "$stem.c" -lpthread >"$stem.cc.log" 2>&1; then
    result="build failed, see $stem.cc.log"
  else
    status=0
    timeout "$limit" "$stem" >"$stem.log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
      result="not finished in $limit s"
    elif [ "$status" -eq 0 ] && grep -q "No error found" "$stem.log"; then
      result="pass"
    else
      message=$(grep -m1 -E 'failed|violated|deadlock|undefined|overflow|not hit' "$stem.log" || true)
      result="error: ${message:-see $stem.log}"
      result=${result//$'\t'/}
    fi
  fi

  explored=$(grep -m1 -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$stem.log" 2>/dev/null || true)
  states=$(awk '{print $1}' <<<"$explored")
  rules=$(awk '{print $3}' <<<"$explored")
  seconds=$(awk '{print $NF}' <<<"$explored" | tr -d 's.')
  printf '%-9s %-8s %-7s %10s %11s %8s  %s\n' "$model" "$name" "$chosen" "${states:--}" "${rules:--}" \
    "${seconds:--}" "$result" | tee -a "$summary"

  if [ "$result" != "pass" ]; then
    failures=$((failures + 1))
  fi
done

echo "logs in $build"
if [ "$failures" -gt 0 ]; then
  echo "model check FAILED: $failures run(s)"
  exit 1
fi
echo "model check passed"
