#!/bin/sh
# =============================================================================
# run.sh
# Hand-off read-back on good and damaged slice views
# =============================================================================

# The damaged views are made from the slice's hand-off views, so make handoff
# must have run first. VIEWS names another folder of them.

here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../../.." && pwd)
views=${VIEWS:-$repository/build/handoff/mgt_slice}
python=${PYTHON_EXE:-python3}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
ASAP7_USE_VT=${ASAP7_USE_VT:-LVT}
export FLOW_HOME ASAP7_USE_VT
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$repository" || exit 1

for file in mgt_slice.gds mgt_slice.lef mgt_slice.v mgt_slice_slow.spef mgt_slice_func.sdc \
            mgt_slice_slow.lib mgt_slice_typical.lib mgt_slice_fast.lib; do
  if [ ! -s "$views/$file" ]; then
    echo "selftest: $views/$file missing, run make handoff first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
libraries="$views/mgt_slice_slow.lib $views/mgt_slice_typical.lib $views/mgt_slice_fast.lib"

# -----------------------------------------------------------------------------
# Damaged views
# -----------------------------------------------------------------------------
# A SPEF cut short at 60% of its lines, as a copy that ran out of space
lines=$(wc -l < "$views/mgt_slice_slow.spef")
head -n $((lines * 6 / 10)) "$views/mgt_slice_slow.spef" > "$work/truncated.spef"

# The same, cut cleanly ahead of a net, so that it still reads
awk -v limit=$((lines * 6 / 10)) 'NR > limit && /^\*D_NET/ { exit } { print }' \
  "$views/mgt_slice_slow.spef" > "$work/short.spef"

# A LEF two sites wider than the layout
awk '/^  SIZE / { $2 = sprintf("%.3f", $2 + 0.432) } { print }' "$views/mgt_slice.lef" > "$work/wide.lef"

# A LEF without the pin lookup_valid
awk '/^  PIN lookup_valid$/ { skip = 1 } !skip { print } /^  END lookup_valid$/ { skip = 0 }' \
  "$views/mgt_slice.lef" > "$work/pinless.lef"

# An SDC that names a pin the netlist lacks
cp "$views/mgt_slice_func.sdc" "$work/stale.sdc"
echo 'set_false_path -to [get_pins {u_no_such_register/D}]' >> "$work/stale.sdc"

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
passed=0
failed=0

# $1 case, $2 expected status (pass or fail), then the command
run_case() {
  name=$1
  expected=$2
  shift 2
  log="$work/$name.log"
  "$@" > "$log" 2>&1
  status=$?
  verdict=$(grep '^handoff_check:' "$log" | tail -n 1)
  echo "selftest: $name: ${verdict:-no verdict}"
  result=fail
  if [ "$expected" = pass ] && [ $status -eq 0 ] && echo "$verdict" | grep -q ' PASS '; then
    result=pass
  fi
  if [ "$expected" = fail ] && [ $status -ne 0 ] && echo "$verdict" | grep -q ' FAIL '; then
    result=pass
  fi
  echo "selftest: $name expected to $expected: $result"
  if [ $result = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

spef() {
  LEVEL=mgt_slice HANDOFF_NETLIST="$views/mgt_slice.v" HANDOFF_SPEF=$1 HANDOFF_CORNER=slow \
    HANDOFF_MACRO_LIBERTY="$nldm/fakeram_256x64.lib" \
    sta -no_init -no_splash -exit -threads 1 scripts/handoff_spef.tcl
}

sdc() {
  LEVEL=mgt_slice HANDOFF_NETLIST="$views/mgt_slice.v" HANDOFF_SPEF="$views/mgt_slice_slow.spef" HANDOFF_SDC=$1 \
    HANDOFF_MACRO_LIBERTY="$nldm/fakeram_256x64.lib" \
    sta -no_init -no_splash -exit -threads 1 scripts/handoff_sdc.tcl
}

place() {
  LEVEL=mgt_slice HANDOFF_LEF=$1 HANDOFF_LIBERTY="$libraries" HANDOFF_WORK="$work/place" \
    openroad -no_init -no_splash -exit -threads 1 scripts/handoff_place.tcl
}

run_case spef_good      pass spef "$views/mgt_slice_slow.spef"
run_case spef_truncated fail spef "$work/truncated.spef"
run_case spef_short     fail spef "$work/short.spef"
run_case gds_good       pass "$python" scripts/handoff_gds.py "$views/mgt_slice.gds" "$views/mgt_slice.lef" \
  mgt_slice --allow-empty fakeram_256x64
run_case gds_wide_lef   fail "$python" scripts/handoff_gds.py "$views/mgt_slice.gds" "$work/wide.lef" \
  mgt_slice --allow-empty fakeram_256x64
run_case gds_no_allowed_empty fail "$python" scripts/handoff_gds.py "$views/mgt_slice.gds" "$views/mgt_slice.lef" \
  mgt_slice
run_case sdc_good       pass sdc "$views/mgt_slice_func.sdc"
run_case sdc_stale_pin  fail sdc "$work/stale.sdc"
run_case place_good     pass place "$views/mgt_slice.lef"
run_case place_pinless  fail place "$work/pinless.lef"

# A manifest over a view whose read-back left no log
mkdir -p "$work/handoff/mgt_slice" "$work/readback_none"
cp "$views/mgt_slice.lef" "$work/handoff/mgt_slice/"
python3 scripts/handoff_manifest.py write --handoff "$work/handoff" --work "$work/readback_none" \
  --manifest "$work/handoff/MANIFEST.csv" --slice-run test --top-run test \
  --slice-database none --top-database none > "$work/manifest.log" 2>&1
status=$?
grep '^handoff_manifest:' "$work/manifest.log"
if [ $status -ne 0 ] && grep -q 'FAIL mgt_slice mgt_slice.lef: no log' "$work/manifest.log" \
   && grep -q 'FAIL mgt_top: no views' "$work/manifest.log"; then
  echo "selftest: manifest_no_log expected to fail: pass"
  passed=$((passed + 1))
else
  echo "selftest: manifest_no_log expected to fail: fail"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
