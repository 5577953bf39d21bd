#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_liberty_pin.sh
# FF Liberty with scan_mode renamed
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
rm "$views/usrx_ff.lib"
sed 's/pin("scan_mode")/pin("scan_test")/' "$good_views/usrx_ff.lib" > "$views/usrx_ff.lib"
grep -q 'pin("scan_test")' "$views/usrx_ff.lib" || { echo "$case_name: pin not renamed"; exit 1; }

expect_failures "Liberty pins"
