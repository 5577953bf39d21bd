#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_feed_point.sh
# Drop sign-off source off the VDD straps
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views

# The first VDD source moves onto the first VSS strap, at x 5.771 um.
sed '0,/\["M7", 3.536, 7.500\]/s//["M7", 5.771, 7.500]/' signoff/usrx.toml > "$case_dir/usrx.toml"
grep -q '\["M7", 5.771, 7.500\]' "$case_dir/usrx.toml" || { echo "$case_name: source not moved"; exit 1; }
export POWER_CONFIG=$case_dir/usrx.toml

expect_failures "feed points"
