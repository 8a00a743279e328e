#!/usr/bin/env bash
# =============================================================================
# run.sh : build and check the Murphi protocol models
# =============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIMEOUT:-300}
threads=2
models="epoch_messages epoch_pipeline"

# Tools
if ! command -v rumur >/dev/null 2>&1; then
  if [ "$(id -u)" = 0 ] && command -v apt-get >/dev/null 2>&1; then
    echo "rumur not found, installing the Debian package"
    apt-get install -y rumur >/dev/null || { echo "FAIL: rumur could not be installed"; exit 1; }
  else
    echo "FAIL: rumur not found (Debian package rumur)"
    exit 1
  fi
fi
command -v cc >/dev/null 2>&1 || { echo "FAIL: no C compiler (cc)"; exit 1; }
mkdir -p "$work" || exit 1

passed=0
failed=0
summary=""

for model in $models; do
  source_file=$here/$model.m
  log=$work/$model.log
  verdict=PASS
  reason=""

  # Generate and compile
  if [ ! -f "$source_file" ]; then
    verdict=FAIL
    reason="model file missing"
  elif ! rumur --threads "$threads" --output "$work/$model.c" "$source_file" > "$work/$model.rumur.log" 2>&1; then
    verdict=FAIL
    reason="rumur rejected the model, see $work/$model.rumur.log"
  elif ! cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread > "$work/$model.cc.log" 2>&1; then
    verdict=FAIL
    reason="verifier did not compile, see $work/$model.cc.log"
  fi

  # Check
  seconds=0
  if [ $verdict = PASS ]; then
    start=$(date +%s)
    timeout "$limit" "$work/$model" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    if [ $status = 124 ]; then
      verdict=FAIL
      reason="timed out after $limit s"
    elif [ $status != 0 ]; then
      verdict=FAIL
      reason=$(grep -m1 -A2 "error trace for the error" "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
      [ -n "$reason" ] || reason=$(grep -m1 "not hit\|error(s) found" "$log" | sed 's/^[[:space:]]*//')
      [ -n "$reason" ] || reason="verifier exit status $status"
    elif ! grep -q "No error found" "$log"; then
      verdict=FAIL
      reason="no verdict in the verifier output"
    elif grep -q "not hit" "$log"; then
      verdict=FAIL
      reason=$(grep -m1 "not hit" "$log" | sed 's/^[[:space:]]*//')
    fi
  fi

  states=$(grep -m1 "states, .* rules fired" "$log" 2>/dev/null | sed 's/^[[:space:]]*//')
  covers=$(grep -c "cover .* hit [0-9]* times" "$log" 2>/dev/null)

  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  summary+=$(printf '%-16s %-4s %4s s  %s  covers hit: %s  %s' \
             "$model" "$verdict" "$seconds" "${states:-no state count}" "${covers:-0}" "$reason")
  summary+=$'\n'
done

# Summary
echo "Murphi protocol models (rumur, $threads threads, limit $limit s each)"
printf '%s' "$summary"
echo "$passed passed, $failed failed"
[ $failed = 0 ]
