#!/bin/bash
# Fails on what a placed level must not carry: unconstrained endpoints, constraints that match nothing,
# illegal macros, unconnected supplies, or an SLVT share over 32% of cells. A missing report fails too.
dir=$1
stage=3_place
failed=0

fail() {
  echo "check: $*"
  failed=1
}

need() {
  [ -f "$1" ] || fail "missing $1"
}

# constraints that match nothing, in synthesis (SDC-002) and in every layout stage (STA warnings)
for log in $dir/logs/1_synth.log $dir/logs/2_1_floorplan.log $dir/logs/2_2_scan.log $dir/logs/$stage.log; do
  need $log
done

# Synthesis can't see an exception through gate pins, which exist only after mapping; the layout stages
# judge those lines instead.
unmapped=$(grep -o 'SDC-002\] [^ ]*\.sdc:[0-9]*: [a-z_]*: -through names logic that has no cells yet' \
  $dir/logs/1_synth.log | awk '{print $2}' | sort -u)
grep 'SDC-002\].*\.sdc:' $dir/logs/1_synth.log | grep -v -F "$(printf '%s\n' $unmapped '#none#')" \
  && fail "synthesis dropped or matched nothing in the constraints"
grep -H -E '\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing|no objects)' \
  $dir/logs/2_1_floorplan.log $dir/logs/2_2_scan.log $dir/logs/$stage.log \
  && fail "a constraint matches nothing"
grep -H -E '\[ERROR ' $dir/logs/$stage.log && fail "errors in placement"

# unconstrained endpoints and other timing set-up faults
need $dir/reports/$stage.check_setup.rpt
if [ -s $dir/reports/$stage.check_setup.rpt ]; then
  head -20 $dir/reports/$stage.check_setup.rpt
  fail "check_setup is not clean"
fi

# macros
need $dir/reports/$stage.macros.rpt
grep '^illegal' $dir/reports/$stage.macros.rpt && fail "illegal macro"
if [ -f $dir/reports/$stage.macros.rpt ] && ! grep -q '^legal' $dir/reports/$stage.macros.rpt; then
  fail "no macro was judged"
fi

# supplies
need $dir/reports/$stage.supply.rpt
if [ -s $dir/reports/$stage.supply.rpt ]; then
  head -20 $dir/reports/$stage.supply.rpt
  fail "unconnected supply"
fi
grep -q 'PSM-0040\] All shapes on net VDD are connected' $dir/logs/$stage.log || fail "VDD grid not checked"
grep -q 'PSM-0040\] All shapes on net VSS are connected' $dir/logs/$stage.log || fail "VSS grid not checked"

# SLVT share after synthesis and after placement
for report in $dir/reports/1_synth.counts.rpt $dir/reports/$stage.counts.rpt; do
  need $report
  [ -f $report ] || continue
  share=$(awk '$1 == "SLVT" { sub("%", "", $3); print $3 }' $report)
  if [ -z "$share" ]; then
    fail "no SLVT share in $report"
  elif awk -v share="$share" 'BEGIN { exit !(share > 32.0) }'; then
    fail "SLVT share $share% over 32% in $report"
  else
    echo "check: SLVT $share% of cells ($report)"
  fi
done

if [ $failed -ne 0 ]; then
  echo "check: $dir FAILED"
  exit 1
fi
echo "check: $dir passed"
