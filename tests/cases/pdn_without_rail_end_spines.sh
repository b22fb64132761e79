#!/usr/bin/env bash
# Bad input for the grid stage's rail-end check (FLW-0073): a copy of the
# flow's Tcl stages in which the grid stage plans its rail-end spines but
# never adds them, so rail ends beside the macros stay out of reach.
# Usage: pdn_without_rail_end_spines.sh FLOW_DIR OUT_DIR
set -euo pipefail
flow=$1
out=$2
mkdir -p "$out"
cp "$flow"/*.tcl "$out"/
python3 - "$out/pdn.tcl" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
line = "      add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $spine_pitch \\\n"
if text.count(line) != 1:
    sys.exit("pdn_without_rail_end_spines: the rail-end stripe line was not found once")
# A Tcl comment ending in a backslash runs on into the next line, so both
# lines of the command go.
open(path, "w").write(text.replace(line, "#" + line))
PY
