#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_spef_design.sh
# SPEF header of another design
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
rm "$views/usrx.spef"
head -n 20 "$good_views/usrx.spef" | sed 's/^\*DESIGN "usrx"/*DESIGN "usrx_top"/' > "$views/usrx.spef"

expect_failures "SPEF design"
