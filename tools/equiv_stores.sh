#!/bin/bash
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 WORK RELEASE_RTL_FOLDER CANDIDATE_RTL.."
  exit 5
fi
work=$1
release=$(readlink -f "$2")
shift 2
candidate=("$@")
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
jobs=${STORE_JOBS:-sequential paired release}
sdc=${SYNTH_SDC:?SYNTH_SDC names the partition constraints}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib

rm -rf "$work"
mkdir -p "$work"
work=$(readlink -f "$work")

# RELEASE WITH ENABLE FLOPS
# The checker pairs a clock-gated flop of the netlist with an enable flop of
# the golden (clock_gates: as_enables), but compares two gated flops at their
# data pins whatever the enable. The golden of the paired jobs is therefore
# the release with each store entry's clock gate turned into the enable of
# its flop, which drops the gate's scan input (every job holds scan_en at 0).
# Its reads take the index's low bits, which is what synthesis built for the
# release's reads past the array (the release job below).
mkdir -p "$work/enables"
cp "$release"/*.v "$work/enables/"
python3 - "$work/enables/siso_engine.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()

def change(pattern, replacement, count):
    global text
    text, found = re.subn(pattern, replacement, text)
    if found != count:
        sys.exit("enable form: %d matches of %r, expected %d" % (found, pattern, count))

change(r"clock_gate u_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*)\),\s*\.scan_en\s*\(scan_en\),\s*\.gated_clk\s*\(entry_clk\)\s*\);",
       r"assign entry_enable = \1;", 2)
change(r"wire(\s+)entry_clk;", r"wire\1entry_enable;", 2)
change(r"always @\(posedge entry_clk\) begin(\s*)word <=", r"always @(posedge clk) begin\1if (entry_enable) word <=", 2)
change(r"\[(15|77) \* (read_offset|bwd_addr) \+: (15|77)\]", r"[\1 * \2[$clog2(WIN)-1:0] +: \3]", 2)
if "entry_clk" in text:
    sys.exit("enable form: a gated store is left")
open(path, "w").write(text)
PY

# GOLDENS
mkdir -p "$work/goldens"
"$synth" ref --top siso_pair --lib "$cells_lib" --lib "$sram_lib" --findings "$work/release_findings.txt" \
  -o "$work/goldens/release.v" "$release"/*.v > "$work/release_ref.log" 2>&1
"$synth" ref --top siso_pair --lib "$cells_lib" --lib "$sram_lib" --findings "$work/enables_findings.txt" \
  -o "$work/goldens/enables.v" "$work"/enables/*.v > "$work/enables_ref.log" 2>&1

# NETLISTS
# Both sides go through the partition's own synthesis script.
SYNTH_SDC=$sdc "$synth" tools/synth.tcl siso_pair "$work/candidate/synth.v" "$work/candidate/reports" \
  "${candidate[@]}" > "$work/candidate_synth.log" 2>&1
if [[ " $jobs " == *" release "* ]]; then
  SYNTH_SDC=$sdc "$synth" tools/synth.tcl siso_pair "$work/release/synth.v" "$work/release/reports" \
    "$release"/*.v > "$work/release_synth.log" 2>&1
fi

# JOBS
# sequential: the release as committed against the candidate netlist
# paired: the enable form against the candidate netlist, register by register
# release: the enable form against the release's own netlist
status=0
for job in $jobs; do
  case $job in
    sequential) golden=release; netlist=candidate; config=stores.equiv.yaml ;;
    paired) golden=enables; netlist=candidate; config=stores_paired.equiv.yaml ;;
    release) golden=enables; netlist=release; config=stores_paired.equiv.yaml ;;
    *) echo "unknown job $job"; exit 5 ;;
  esac
  mkdir -p "$work/$job/in"
  cp "$work/goldens/$golden.v" "$work/$job/in/golden.v"
  cp "$work/goldens/$golden.v.boxes" "$work/$job/in/golden.v.boxes"
  cp "$work/$netlist/synth.v" "$work/$job/in/netlist.v"
  cp -r "$work/$netlist/reports/stages" "$work/$job/in/stages"
  cp "$cells_lib" "$work/$job/in/cells.lib"
  cp "$sram_lib" "$work/$job/in/sram.lib"
  cp "tools/$config" "$work/$job/job.yaml"
  result=0
  (cd "$work/$job" && "$equiv" --config job.yaml > run.log 2>&1) || result=$?
  echo "$result" > "$work/$job/exit"
  verdict=$(grep -m1 -o 'Verdict: .*' "$work/$job/run.log" || echo "no verdict, see $work/$job/run.log")
  echo "$job: exit $result, $verdict"
  [ "$result" -eq 0 ] || status=1
done
exit $status
