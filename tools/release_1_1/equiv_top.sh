#!/bin/bash
# Proves a routed top netlist equal to its RTL in functional mode: the
# partition a black box on both sides, compared at its pins; scan_en and
# test_mode held at 0; scan_out taken off both sides.
# Arguments: NETLIST WORK RTL..
set -euo pipefail
netlist=$1
work=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/cells.lib"
cp "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib" "$work/in/banks.lib"

# The partitions' scan inputs are tied low on both sides: in the RTL they
# hang on the chain between the partitions, in the netlist on the top's
# stitched chains, and with scan_en at 0 no partition reads them.
mkdir -p "$work/rtl"
sources=()
for file in "$@"; do
  copy="$work/rtl/$(basename "$file")"
  sed -E 's/\.scan_in( *)\(scan_chain\[[0-9]+\]\)/.scan_in\1(8'"'"'d0)/' "$file" > "$copy"
  sources+=("$copy")
done
grep -q "scan_in *(8'd0)" "$work/rtl/tdec.v" || { echo "equiv: no partition scan input tied in tdec.v"; exit 5; }

gatesyn ref --top tdec --lib "$work/in/cells.lib" --lib "$work/in/banks.lib" --blackbox siso_pair \
  --remove-port scan_out --findings "$work/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# The netlist's scan outputs become internal wires, and its physical-only
# cells go.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r"\n\s*scan_out,", "", head)
head = re.sub(r",\s*scan_out\s*$", "", head)
body = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", body, count=1)
body = re.sub(r"\n\s*sg13g2_(fill|decap)_\d+ [^;]*;", "", body)
body = re.sub(r"\n\s*sg13g2_antennanp [^;]*;", "", body)
tie = lambda match: "%s.scan_in(%d'b0)" % (match.group(1), match.group(2).count(",") + 1)
body = re.sub(r"(\n\s*siso_pair \w+ \((?:[^;]*?))\.scan_in\(\{([^}]*)\}\)", tie, body)
open(sys.argv[2], "w").write(head + sep + body)
PY

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tdec'
verilog_design2_top: 'tdec'
liberty_files: ['in/cells.lib', 'in/banks.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
crossings: best_effort
reset: {rst_n: 0, presetn: 0}
reset_cycles: 2
constants: {scan_en: 0, test_mode: 0}
registers: free
report_json: 'report.json'
log_file: 'equiv.log'
threads: 4
budget_wall_s: 3600
YAML
cd "$work"
eqcheck --config job.yaml
