#!/bin/sh
# Runs each landing check, keeps its log and ends with the count of passed and failed checks.
# A check passes only when its command exits 0; a missing tool fails the check like any error.
set -u
log_dir=${CHECK_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

for check in "$@"; do
  name=${check%%=*}
  command=${check#*=}
  start=$(date +%s)
  if sh -c "$command" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failures="$failures $name"
    verdict=FAIL
  fi
  echo "$verdict $name ($(( $(date +%s) - start )) s): $(tail -n 1 "$log_dir/$name.log")"
  if [ "$verdict" = FAIL ]; then
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
done

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
