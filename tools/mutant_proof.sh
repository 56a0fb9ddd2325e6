#!/bin/bash
# eqcheck: a mutant of lpm_short_table, synthesized from a patched copy of the RTL, against the original RTL
# usage: tools/mutant_proof.sh --build DIR [--sources DIR] PATCH
set -u
root=$(realpath "$(dirname "$0")/..")
top=lpm_short_table
files=(rtl/lib/lpm_pkg.sv rtl/lib/lpm_clock_gate.sv rtl/pipe/lpm_short_reduce.sv rtl/pipe/lpm_short_table.sv)

fail() {
  echo "mutant proof: FAILED ($1)"
  exit 2
}

build=
sources=$root
patch_file=
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=${2:-}; shift 2 || fail "--build needs a folder" ;;
    --sources) sources=${2:-}; shift 2 || fail "--sources needs a folder" ;;
    -*) fail "unknown option $1" ;;
    *) [ -z "$patch_file" ] || fail "more than one patch given"; patch_file=$1; shift ;;
  esac
done
[ -n "$build" ] || fail "no build folder given (--build)"
[ -f "$patch_file" ] || fail "no patch file '$patch_file'"
[ -f "$sources/rtl/pipe/$top.sv" ] || fail "no rtl/pipe/$top.sv under '$sources'"
sources=$(realpath "$sources")
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in gatesyn eqcheck patch; do
  command -v $tool > /dev/null || fail "$tool not found"
done
patch_file=$(realpath "$patch_file")
export TMPDIR=/tmp

# eqcheck refuses links, so every path below is the real one
mkdir -p "$build" || fail "cannot make $build"
build=$(realpath "$build")
rm -rf "$build/src" "$build/synth" "$build/against_mutant" "$build/against_original"
mkdir -p "$build/src" "$build/synth/reports"

# mutated copy
for file in "${files[@]}"; do
  mkdir -p "$build/src/$(dirname "$file")"
  cp "$sources/$file" "$build/src/$file" || fail "cannot copy $file"
done
patch -p1 --batch --forward --fuzz=0 -d "$build/src" < "$patch_file" > "$build/patch.log" 2>&1 \
  || { cat "$build/patch.log"; fail "the patch does not apply to the copy of ${files[*]}"; }
# A patch that changes nothing would pass as equal, so it is refused.
changed=0
for file in "${files[@]}"; do
  cmp -s "$sources/$file" "$build/src/$file" || changed=$((changed + 1))
done
[ $changed -gt 0 ] || fail "the patch changes no source"

# synthesis of the mutant, with the flow's own settings
echo "create_clock -name clk -period 1000 [get_ports clk]" > "$build/synth/func.sdc"
start=$SECONDS
gatesyn "$root/tools/synth.tcl" $top "$build/synth" "$build/synth/func.sdc" "${files[@]/#/$build/src/}" \
  > "$build/synth/synth.log" 2>&1 \
  || { tail -20 "$build/synth/synth.log"; fail "synthesis of the mutant failed"; }
[ -s "$build/synth/1_synth.v" ] && [ -d "$build/synth/1_synth.stages" ] || fail "synthesis wrote no netlist or stages"
echo "mutant proof: synthesis $((SECONDS - start)) s, $(tr '\n' ' ' < "$build/synth/reports/1_synth.counts.rpt")"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "no library $lib"
  lib_args+=(--lib "$lib")
done

quote() {
  local list=""
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}

# prove WORK TREE runs the netlist against the RTL under TREE in the folder WORK, and leaves eqcheck's
# exit in status. eqcheck refuses inputs in its working folder, so they lie one folder below.
prove() {
  local work=$1 tree=$2 start=$SECONDS
  mkdir -p "$work/golden" "$work/netlist"
  cd "$work" || fail "cannot enter $work"
  cp "$build/synth/1_synth.v" netlist/netlist.v
  cp -r "$build/synth/1_synth.stages" stages
  gatesyn ref --top $top "${lib_args[@]}" --findings golden/findings.txt -o golden/reference.v \
    "${files[@]/#/$tree/}" > golden.log 2>&1 || { tail -20 golden.log; fail "gatesyn ref failed on $tree"; }
  [ -s golden/reference.v ] && [ -f golden/reference.v.boxes ] || fail "gatesyn ref wrote no reference of $tree"
  if grep -E '^(x|undriven|full_case|parallel_case|z) ' golden/findings.txt; then
    echo "mutant proof: the reference of $tree holds unknown values (golden/findings.txt); dont_care is not set"
  fi
  cat > job.yaml <<JOB
input_paths:
  - ['golden/reference.v', 'golden/reference.v.boxes']
  - ['netlist/netlist.v', 'golden/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB
  eqcheck --config job.yaml > eqcheck.out 2>&1
  status=$?
  grep -E 'Verdict|difference|diagnosis' eqcheck.out || tail -20 eqcheck.out
  if [ $status -eq 1 ]; then
    python3 - report.json <<'REPORT'
import json, sys
for difference in json.load(open(sys.argv[1]))["comparison"]["differences"]:
    print(f"mutant proof: difference at {difference['golden']} in frame {difference['frames']}")
REPORT
  fi
  echo "mutant proof: eqcheck exit $status after $((SECONDS - start)) s, in $work"
}

# The pass below would also follow from a synthesis that lost the mutation, so the netlist is first held
# to the mutated RTL.
prove "$build/against_mutant" "$build/src"
case $status in
  0) echo "mutant proof: the netlist matches the mutated RTL" ;;
  1) fail "the netlist differs from the mutated RTL, so synthesis changed the mutant" ;;
  2) fail "no answer from eqcheck on the netlist against the mutated RTL" ;;
  *) fail "eqcheck exit $status on the netlist against the mutated RTL" ;;
esac

# the mutant against the original
prove "$build/against_original" "$sources"
case $status in
  0)
    echo "mutant proof: equal ($(basename "$patch_file"))"
    exit 0
    ;;
  1)
    echo "mutant proof: FAILED (not equal to the original RTL, $(basename "$patch_file"))"
    exit 1
    ;;
  2) fail "no answer from eqcheck within its budget, which is not a proof" ;;
  *) fail "eqcheck exit $status" ;;
esac
