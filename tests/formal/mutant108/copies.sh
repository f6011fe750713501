#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# copies.sh : lane copies for the mutant 108 proof
# ------------------------------------------------------------------------------
# Usage: copies.sh OUT_DIR COPY   (COPY: mutant, bad_hold or bad_reload; run
# from the repository root)
set -euo pipefail

out=${1:?OUT_DIR missing}
variant=${2:?COPY missing}
here=$(dirname "$0")
lane=rtl/fpc_lane.sv
mkdir -p "$out"

# Applies one sed expression to a file in place and stops unless exactly the
# expected number of lines changed, so that an edited RTL cannot leave a copy
# silently unmutated.
edit() {
  local file=$1 expression=$2 expected=$3 changed
  cp "$file" "$file.before"
  sed -i "$expression" "$file"
  changed=$(diff "$file.before" "$file" | grep -c '^>' || true)
  rm -f "$file.before"
  if [ "$changed" != "$expected" ]; then
    echo "FAIL copies: '$expression' changed $changed lines of $file, expected $expected" >&2
    exit 1
  fi
}

# The gated flops become flops of clk with the gate's enable. The gate latches
# its enable while clk is low, so a gated flop loads at exactly those edges.
make_copy() {
  local file=$out/$1 module=$2
  cp "$lane" "$file"
  edit "$file" "s/^module fpc_lane\$/module $module/" 1
  shift 2
  for expression in "$@"; do
    edit "$file" "${expression%%|*}" "${expression##*|}"
  done
  edit "$file" 's/always_ff @(posedge lane_clk) begin/always_ff @(posedge clk) if (lane_busy || scan_en) begin/' 9
  if grep -q 'posedge lane_clk' "$file"; then
    echo "FAIL copies: $file still has flops on lane_clk" >&2
    exit 1
  fi
}

# Original and the copy under test
patch_mutant='s/^\(        buf_beat\[0\] <= \)buf_beat\[1\];/\1r1_beat;/|1'
patch_hold='s/^\(        buf_beat\[0\] <= \)buf_beat\[1\];/\1buf_beat[0];/|1'
patch_reload='/^  always_ff @(posedge lane_clk) begin$/{n;s/^    if (rd_issue) begin$/    if (rd_head_valid) begin/}|1'

case $variant in
  mutant)     patches=("$patch_mutant") ;;
  bad_hold)   patches=("$patch_hold") ;;
  bad_reload) patches=("$patch_mutant" "$patch_reload") ;;
  *)          echo "FAIL copies: unknown copy $variant" >&2; exit 1 ;;
esac

make_copy original.sv fpc_lane_original
make_copy mutant.sv fpc_lane_mutant "${patches[@]}"

# The copy under test as the RTL would carry it, for the netlist comparison
cp "$lane" "$out/patched.sv"
for expression in "${patches[@]}"; do
  edit "$out/patched.sv" "${expression%%|*}" "${expression##*|}"
done

# Sources and proof files
cp rtl/fpc_lane.sv rtl/fpc_pkg.sv rtl/fpc_clock_gate.sv rtl/fpc_sram_sp_256x128.sv sim/ICGx1_ASAP7_75t_R.v "$out/"
cp "$here"/*.sv "$here"/*.v "$here"/*.ys "$here"/*.sby "$here"/*.py "$out/"
