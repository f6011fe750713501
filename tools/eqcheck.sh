#!/bin/bash
# ------------------------------------------------------------------------------
# eqcheck.sh : eqcheck of a layout netlist against the RTL
# ------------------------------------------------------------------------------
set -euo pipefail

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
db=$(realpath "$EQUIV_DB")
mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")
rtl=$(for file in $RTL_FILES; do realpath "$file"; done)

# ---------------------------------------------------------------- reference
# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both sides lose them. The job holds scan_en low.
gatesyn ref --top "$DESIGN_NAME" --threads "$THREADS" --remove-port scan_out \
  $(for lib in $LIB_FILES; do echo --lib "$lib"; done) \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $rtl

# ---------------------------------------------------------------- netlist
cat > "$work/netlist.tcl" <<TCL
read_db $db
set block [ord::get_db_block]
foreach bterm [\$block getBTerms] {
  if {[string match {scan_out*} [\$bterm getName]]} {
    odb::dbBTerm_destroy \$bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/in/net.v
TCL
laypnr -threads "$THREADS" -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log"

# ---------------------------------------------------------------- hints
# The hints and stages of synthesis guide the search; the layout's repairs
# come after the last of them.
rm -rf "$work/in/stages"
cp -r "$EQUIV_STAGES" "$work/in/stages"

# ---------------------------------------------------------------- job
# The hints name the keys that the job needs, such as how the inferred clock
# gates are read.
needs=$(sed -n 's/^# the job needs //p' "$work/in/stages/hints.lec")
# Where the reference holds x (a read past the end of an array), the netlist
# may take any value there.
golden_x=free
if grep -q '^x ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
libs=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, cfg_clk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, cfg_rst_n: 0}
reset_cycles: 8
hints: ['in/stages']
${needs}
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
