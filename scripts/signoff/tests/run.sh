#!/usr/bin/env bash
cd "$(dirname "$0")"
passed=0
failed=0
for test in test_*.sh; do
  echo "== $test"
  if bash "$test"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
