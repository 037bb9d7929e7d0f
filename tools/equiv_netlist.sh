#!/bin/bash
# Proves a placed or routed partition netlist equal to its RTL in functional
# mode: scan_en held at 0, scan_out taken off both sides.
# Arguments: TOP NETLIST WORK RTL..
set -euo pipefail
top=$1
netlist=$2
work=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/cells.lib"
cp "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib" "$work/in/sram.lib"

gatesyn ref --top "$top" --lib "$work/in/cells.lib" --lib "$work/in/sram.lib" \
  --remove-port scan_out --findings "$work/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# The netlist's scan outputs become internal wires.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r"\n\s*scan_out,", "", head)
body = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
PY

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 2
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'equiv.log'
threads: 4
budget_wall_s: 1800
YAML
cd "$work"
eqcheck --config job.yaml
