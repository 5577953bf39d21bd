#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_fails.sh
# Every bad-view case of the read-back
# ----------------------------------------------------------------------------

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
failures=""
count=0
for case_script in "$here"/views_*.sh; do
  name=$(basename "$case_script" .sh)
  [ "$name" = views_case ] || [ "$name" = views_fails ] && continue
  count=$((count + 1))
  echo "=== $name"
  bash "$case_script" || failures="$failures $name"
done

if [ -n "$failures" ]; then
  echo "views fails: not caught:$failures"
  echo "FAIL"
  exit 1
fi
echo "views fails: $count cases, each failed as it must"
echo "PASS"
