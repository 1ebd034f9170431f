#!/usr/bin/env bash
# Reference model tests
set -u
cd "$(dirname "$0")/../../.."

failed=0
for test in test_fp32 test_asm test_cluster test_cases; do
  echo "== $test"
  python3 tests/unit/model/$test.py || failed=$((failed + 1))
done

echo "$((4 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
