#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_gds_top.sh
# GDS whose top cell has another name
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
rm "$views/usrx.gds"

# A box of the die alone, so that only the name is wrong
"${PYTHON_EXE:-python3}" - "$views/usrx.gds" usrx_top 281.88 187.92 <<'PY'
import sys
import klayout.db as kdb
path, name, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = kdb.Layout()
layout.dbu = 0.00025
cell = layout.create_cell(name)
cell.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, width, height))
layout.write(path)
PY

expect_failures "GDS top cell"
