#!/usr/bin/env bash
# Runs each CI step, logs it under build/ci/ and prints one closing count.
set -uo pipefail

log_dir=${CI_LOGS:-build/ci}
mkdir -p "$log_dir"

# One step into its log, with its closing line in STEP.result
run_step() {
  local step=$1 start result
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)" > "$log_dir/$step.result"
}

if [ "${1:-}" = "--record" ]; then
  run_step "$2"
  exit 0
fi

# With -j N the steps go to one make, which builds the stages that they share
# once, before the steps that need them (mk/ci.mk names them)
jobs=1
if [ "${1:-}" = "-j" ]; then
  jobs=$2
  shift 2
fi
for step in "$@"; do
  rm -f "$log_dir/$step.result"
done
if [ "$jobs" -gt 1 ]; then
  make --no-print-directory -k -j "$jobs" $(printf 'ci-step-%s ' "$@") > "$log_dir/stages.log" 2>&1
else
  for step in "$@"; do
    run_step "$step"
    cat "$log_dir/$step.result"
    grep -q '^PASS' "$log_dir/$step.result" || tail -n 40 "$log_dir/$step.log"
  done
fi

passed=0
failed=0
failed_steps=""
for step in "$@"; do
  if [ ! -f "$log_dir/$step.result" ]; then
    echo "FAIL $step (not run, a stage that it needs failed)" > "$log_dir/$step.result"
    grep -E '^(failed|make)' "$log_dir/stages.log" | tail -n 20
  fi
  if grep -q '^PASS' "$log_dir/$step.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
    if [ "$jobs" -gt 1 ] && [ -f "$log_dir/$step.log" ]; then
      tail -n 40 "$log_dir/$step.log"
    fi
  fi
  [ "$jobs" -gt 1 ] && cat "$log_dir/$step.result"
done

[ -n "$failed_steps" ] && echo "failed:$failed_steps"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
