#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_drop_missing.sh
# Sign-off folder without its drop reports
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
mkdir -p "$case_dir/signoff"
export SIGNOFF_DIR=$case_dir/signoff

expect_failures "sign-off drop" "sign-off arrival"
