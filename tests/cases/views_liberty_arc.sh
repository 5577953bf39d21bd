#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_liberty_arc.sh
# SS Liberty without the setup arc of ldpc_ready
# ----------------------------------------------------------------------------

source "$(dirname "$0")/views_case.sh"
copy_views
rm "$views/usrx_ss.lib"

# Drops the timing group of pin ldpc_ready that holds setup_rising.
"${PYTHON_EXE:-python3}" - "$good_views/usrx_ss.lib" "$views/usrx_ss.lib" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("ldpc_ready")')
end = text.index("\n    pin(", start + 1)
pin = text[start:end]
timing = re.search(r"\n      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : setup_rising;.*?\n      \}\n", pin, re.S)
if not timing:
    sys.exit("no setup arc on ldpc_ready")
open(sys.argv[2], "w").write(text[:start] + pin.replace(timing.group(0), "\n") + text[end:])
PY

expect_failures "Liberty arcs"
