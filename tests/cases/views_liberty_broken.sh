#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_liberty_broken.sh
# SS Liberty cut off halfway
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
rm "$views/usrx_ss.lib"
head -c 130000 "$good_views/usrx_ss.lib" > "$views/usrx_ss.lib"

expect_failures "Liberty read"
