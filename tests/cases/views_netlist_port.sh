#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_netlist_port.sh
# Netlist with scan_mode renamed in the module header
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
rm "$views/usrx.v"
sed '1,120s/\bscan_mode\b/scan_test/' "$good_views/usrx.v" > "$views/usrx.v"

expect_failures "netlist ports"
