#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_missing_view.sh
# Views without usrx_shift.sdc, for the manifest and the read
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
rm "$views/usrx_shift.sdc"

manifest=$case_dir/manifest.rst
python3 scripts/manifest.py "$views" --commit 786e232 --run "$case_name" --output "$manifest" \
  > "$case_dir/manifest.log" 2>&1
status=$?
cat "$case_dir/manifest.log"
if [ "$status" -eq 0 ] || [ -e "$manifest" ] || ! grep -q 'lacks usrx_shift.sdc' "$case_dir/manifest.log"; then
  echo "$case_name: the manifest did not fail on the missing view"
  exit 1
fi
echo "$case_name: manifest fails as it must"

expect_failures "files"
