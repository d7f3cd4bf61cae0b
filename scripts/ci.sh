#!/usr/bin/env bash
# ==========================================================================
# ci.sh  runs the CI steps and counts their results
# ==========================================================================
# Every step runs even after a failure, so that one landing shows every miss.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

for step in "$@"; do
  log="build/ci/${step}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $step"
  fi
  printf '%-28s %s  %4d s\n' "$step" "$result" $(( $(date +%s) - start ))
  if [ "$result" = FAIL ]; then
    tail -n 40 "$log" | sed 's/^/    /'
  fi
done

if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
