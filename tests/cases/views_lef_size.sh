#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_lef_size.sh
# LEF with the macro shorter than the die
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
own_copy "$views/usrx.lef"

# One M4 pitch off the height leaves every pin on its edge.
sed -i -E 's/^(\s*SIZE\s+\S+\s+BY\s+)187\.92\s*;/\1187.488 ;/' "$views/usrx.lef"
grep -q 'BY 187.488 ;' "$views/usrx.lef" || { echo "$case_name: SIZE not changed"; exit 1; }

expect_failures "LEF outline"
