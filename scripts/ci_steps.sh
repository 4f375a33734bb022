#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure and prints one summary line.
set -u
passed=0
failed=0
failures=""
for step in "$@"; do
  echo "=== ${step}"
  if make --no-print-directory "${step}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="${failures} ${step}"
  fi
done
[ -n "${failures}" ] && echo "failed steps:${failures}"
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
