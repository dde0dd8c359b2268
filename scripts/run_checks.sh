#!/bin/bash
# Runs each command in turn, goes on after a failure, and closes with the count.
set -u
title=$1
shift
passed=0
failed=0
failures=()

for command in "$@"; do
  echo "== $title: $command"
  start=$(date +%s)
  if bash -c "$command"; then
    passed=$((passed + 1))
    echo "== pass ($(( $(date +%s) - start )) s): $command"
  else
    failed=$((failed + 1))
    failures+=("$command")
    echo "== FAIL ($(( $(date +%s) - start )) s): $command"
  fi
done

for command in "${failures[@]}"; do
  echo "failed: $command"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
