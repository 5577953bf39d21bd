#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_pin_off_edge.sh
# LEF with fft_band[0] moved 1 um into the block
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
own_copy "$views/usrx.lef"

# The pin leaves the west edge, so it differs from the layout as well.
sed -i '/^  PIN fft_band\[0\]$/,/^  END fft_band\[0\]$/s/RECT  0 4.128 0.192 4.152 ;/RECT  1 4.128 1.192 4.152 ;/' "$views/usrx.lef"
grep -q 'RECT  1 4.128 1.192 4.152 ;' "$views/usrx.lef" || { echo "$case_name: pin not moved"; exit 1; }

expect_failures "LEF pin edges" "LEF pins, layout"
