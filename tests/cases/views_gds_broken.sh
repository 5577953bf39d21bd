#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_gds_broken.sh
# GDS that is not a stream file
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
rm "$views/usrx.gds"
head -c 4096 "$good_views/usrx.spef" > "$views/usrx.gds"

expect_failures "GDS read"
