#!/usr/bin/env bash
# ============================================================================
# tree_trial.sh  Tree-stage trial on a copy of a scan database (analysis)
# ============================================================================
# Not part of the flow. Runs the tree stage (flow/cts.tcl, cts_repair.tcl,
# cts_shift.tcl, with the sessions and environment of flow/backend.mk) in a
# scratch build folder, with a copy of flow/cts.tcl that sources
# scripts/analysis/tree_rematch.tcl before its clock buffer sizes, then
# writes the clock-slew list on placement parasitics
# (scripts/analysis/clock_slew_nets.tcl) and the clock figures on a plain
# global route (scripts/analysis/tree_global.tcl) at SS.
#
#   tree_trial.sh BUILD TRIAL [THREADS]
#     BUILD   a build folder whose l1d/scan/l1d.odb is the scan database
#     TRIAL   scratch folder for the trial (its l1d/ is overwritten)
#     THREADS thread count of every session (default 4)
#   L1D_TREE_LEVELS, L1D_TREE_SPLIT, L1D_TREE_TRUNK as in tree_rematch.tcl;
#   L1D_TREE_LEVELS=0 runs the stage as the flow has it.
#   L1D_CTS_EXTRA, when set, is appended to the stage's clock_tree_synthesis
#   command (builder options such as -branching_point_buffers_distance).
set -euo pipefail
build=$(realpath "$1")
trial=$(mkdir -p "$2" && realpath "$2")
threads=${3:-4}
cd "$(dirname "$0")/../.."

test -f "$build/l1d/scan/l1d.odb" || { echo "tree_trial: no $build/l1d/scan/l1d.odb"; exit 1; }
rm -rf "$trial/l1d"
mkdir -p "$trial/l1d/cts"
cp -a "$build/l1d/scan" "$trial/l1d/"

# The stage script with the trial's hook
marker='^# Clock buffer sizes$'
grep -q "$marker" flow/cts.tcl || { echo "tree_trial: no clock buffer sizes in flow/cts.tcl"; exit 1; }
sed "/$marker/i if {![info exists ::env(L1D_TREE_LEVELS)] || \$::env(L1D_TREE_LEVELS) > 0} { source scripts/analysis/tree_rematch.tcl }" \
  flow/cts.tcl > "$trial/cts_trial.tcl"
if [ -n "${L1D_CTS_EXTRA:-}" ]; then
  grep -q '^  -repair_clock_nets$' "$trial/cts_trial.tcl" || { echo "tree_trial: no builder call in flow/cts.tcl"; exit 1; }
  sed -i "s|^  -repair_clock_nets\$|  -repair_clock_nets $L1D_CTS_EXTRA|" "$trial/cts_trial.tcl"
fi

session() { # mode corners log script
  L1D_BUILD="$trial/l1d" L1D_SDC="constraints/l1d_$1.sdc" L1D_CONSTRAINTS=constraints \
  L1D_THREADS="$threads" SIGNOFF_MODE="$1" SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS L1D_CORNERS="$2" \
    openroad -no_init -no_splash -exit -threads "$threads" -log "$3" "$4"
}
session func  "slow fast" "$trial/l1d/cts/cts.log"        "$trial/cts_trial.tcl"
session func  "slow fast" "$trial/l1d/cts/cts_repair.log" flow/cts_repair.tcl
session shift "slow fast" "$trial/l1d/cts/cts_shift.log"  flow/cts_shift.tcl
test -f "$trial/l1d/cts/l1d.odb" || { echo "tree_trial: the stage wrote no database"; exit 1; }

export L1D_ODB="$trial/l1d/cts/l1d.odb" L1D_SPEF= L1D_OUT="$trial/clock_slew_place.txt"
session func slow "$trial/clock_slew_place.log" scripts/analysis/clock_slew_nets.tcl
export L1D_OUT="$trial/tree_global.txt"
session func slow "$trial/tree_global.log" scripts/analysis/tree_global.tcl
test -s "$trial/tree_global.txt" || { echo "tree_trial: no global-route figures"; exit 1; }
grep -v '^ ' "$trial/tree_global.txt"
