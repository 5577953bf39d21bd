#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_m7_obstruction.sh
# LEF with an M7 obstruction in the first reserved strip
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
own_copy "$views/usrx.lef"

# A 1 um square at the middle of the first strip, 6.912 to 13.600 um
awk '{ print } /^  OBS$/ { obs = 1 } obs && /^    LAYER M7 ;$/ { print "     RECT  9.8 90 10.8 91 ;"; obs = 0 }' \
  "$(realpath "$good_views/usrx.lef")" > "$views/usrx.lef"
grep -q 'RECT  9.8 90 10.8 91 ;' "$views/usrx.lef" || { echo "$case_name: obstruction not added"; exit 1; }

expect_failures "LEF M7 strips"
