#!/usr/bin/env bash
# ============================================================================
# xprop_sim.sh  Four-state RTL simulation of l1d control outputs
# ============================================================================
# Usage: scripts/xprop_sim.sh [--out DIR] [--model FILE]...
# A --model file replaces the file in models/ that holds the module of the
# same name.

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/xprop
replacements=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --out)   out=$2;                shift 2 ;;
    --model) replacements+=("$2");  shift 2 ;;
    *)       echo "xprop_sim.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
cell_model=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
testbench=tests/xprop/l1d_xprop_tb.v

for file in design.json "$testbench" "$cell_model" "${replacements[@]}"; do
  [[ -f $file ]] || { echo "xprop_sim.sh: missing $file" >&2; exit 1; }
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Macro models
# ----------------------------------------------------------------------------
models=()
for model in models/*.sv; do
  module=$(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$model")
  for replacement in "${replacements[@]}"; do
    if grep -q "^module[[:space:]]\+$module\b" "$replacement"; then
      model=$replacement
    fi
  done
  models+=("$model")
done

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
# Icarus cannot elaborate every SystemVerilog form in rtl/, so yosys reads the
# RTL as synthesis does and writes it back as word-level Verilog. Only proc
# runs: every if and case then becomes a multiplexer, which passes an unknown
# select on instead of taking the else branch as the RTL would.
mapfile -t sources < <(jq -r '.files[]' design.json)
[[ ${#sources[@]} -gt 0 ]] || { echo "xprop_sim.sh: no RTL files in design.json" >&2; exit 1; }
libraries=(
  "$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
  "$platform/lib/NLDM/fakeram_256x64.lib"
  "$platform/lib/NLDM/fakeram7_64x28.lib"
  "$platform/lib/NLDM/fakeram7_64x256.lib"
)

{
  for library in "${libraries[@]}"; do
    echo "read_liberty -lib $library"
  done
  echo "read_slang --keep-hierarchy --compat=vcs --ignore-assertions --top l1d ${sources[*]}"
  echo "setattr -unset init"
  echo "hierarchy -top l1d"
  echo "proc"
  echo "opt_clean"
  echo "write_verilog -noattr $out/l1d_rtl.v"
} > "$out/elaborate.ys"

yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$out/xprop.vvp" -s l1d_xprop_tb \
  "$testbench" "$out/l1d_rtl.v" "${models[@]}" -l "$cell_model" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log" >&2; exit 1; }

status=0
timeout 120 vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1 || status=$?
grep '^XPROP' "$out/xprop.log" || true

if [[ $status -ne 0 ]]; then
  echo "xprop_sim.sh: simulation ended with status $status, see $out/xprop.log" >&2
  exit 1
fi
if ! grep -qx 'XPROP PASS' "$out/xprop.log" || grep -q '^XPROP FAIL' "$out/xprop.log"; then
  exit 1
fi
