#!/bin/bash
# eqcheck: the last netlist of the flow (3_place.v, scan stitched) against the RTL, with scan_en held at 0
# and the scan outputs taken off both sides. Only exit 0 passes.
# usage: tools/equiv.sh BUILD_DIR TOP SOURCES...
set -e
build=$(realpath "$1")
top=$2
shift 2
sources=$(realpath "$@")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses links and inputs in its own folder: work in the real folder, inputs one below
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/golden" "$work/netlist"
cd "$work"

libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macros=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_128x64.lib" "$lib_dir/fakeregfile_128x64.lib")

lib_args=()
for lib in "${libs[@]}" "${macros[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --findings golden/findings.txt \
  -o golden/reference.v $sources > golden.log 2>&1 || { tail -20 golden.log; exit 1; }

# the netlist keeps scan_out as a wire, so that nothing else changes
python3 - "$build/3_place.v" netlist/netlist.v "$top" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(sys.argv[3]), text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output\s+(\[\d+:0\]\s+)?scan_out;", r"\1wire \2scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("equiv: no scan_out port in the netlist")
open(sys.argv[2], "w").write(text)
EDIT
cp -r "$build/1_synth.stages" stages

quote() {
  local list=""
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}
cat > job.yaml <<JOB
input_paths:
  - ['golden/reference.v', 'golden/reference.v.boxes']
  - ['netlist/netlist.v', 'golden/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote "${libs[@]}" "${macros[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if grep -E '^(x|undriven|full_case|parallel_case|z) ' golden/findings.txt; then
  echo "equiv: the reference holds unknown values (golden/findings.txt); dont_care is not set"
fi
set +e
eqcheck --config job.yaml
status=$?
echo "equiv: eqcheck exit $status"
exit $status
