#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_gds_outline.sh
# GDS of top cell usrx smaller than the die
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
rm "$views/usrx.gds"

"${PYTHON_EXE:-python3}" - "$views/usrx.gds" usrx 200.0 150.0 <<'PY'
import sys
import klayout.db as kdb
path, name, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = kdb.Layout()
layout.dbu = 0.00025
cell = layout.create_cell(name)
cell.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, width, height))
layout.write(path)
PY

expect_failures "GDS outline"
