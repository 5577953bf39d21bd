#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_liberty_swap.sh
# SS and FF Liberty views swapped
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
ln -sf "$good_views/usrx_ff.lib" "$views/usrx_ss.lib"
ln -sf "$good_views/usrx_ss.lib" "$views/usrx_ff.lib"

expect_failures "Liberty corners"
