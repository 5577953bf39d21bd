#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_layout_strip.sh
# Routed database with one M7 blockage dropped
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
mkdir -p "$case_dir/results"
results=$case_dir/results
trap 'rm -f "$results/6_final.odb"' EXIT

cat > "$case_dir/drop_strip.tcl" <<'TCL'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}
write_db $::env(BAD_ODB)
TCL
GOOD_ODB=$good_results/6_final.odb BAD_ODB=$results/6_final.odb \
  openroad -no_splash -threads 2 -exit "$case_dir/drop_strip.tcl" > "$case_dir/drop_strip.log" 2>&1 ||
  { echo "$case_name: database not written, see $case_dir/drop_strip.log"; exit 1; }

expect_failures "M7 strips, layout"
