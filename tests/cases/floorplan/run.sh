#!/bin/sh
# =============================================================================
# run.sh
# Floorplan check on good and bad placed designs
# =============================================================================

here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

openroad -python -exit -no_splash "$here/make_floorplans.py" "$work" >"$work/make.log" 2>&1 || {
  cat "$work/make.log"
  exit 1
}

passed=0
failed=0

# Every check must fail at least once on the bad designs.
for level in mgt_slice mgt_top; do
  for case in good bad; do
    log="$work/${level}_$case.log"
    openroad -python -exit -no_splash "$repository/scripts/check_floorplan.py" "$level" \
      "$work/${level}_$case.odb" "$here/${level}_$case.mk" \
      --partition-chains "$work/slice_chains.txt" >"$log" 2>&1
    status=$?
    grep '^check_floorplan:' "$log"

    expected=""
    if [ "$case" = bad ]; then
      case $level in
        mgt_slice) expected="utilization macros pins chains layers" ;;
        mgt_top)   expected="channels pins chains layers" ;;
      esac
    fi
    result=pass
    if [ "$case" = good ] && [ $status -ne 0 ]; then
      result=fail
    fi
    if [ "$case" = bad ] && [ $status -eq 0 ]; then
      result=fail
    fi
    for check in $expected; do
      if ! grep -q "FAIL $check:" "$log"; then
        echo "selftest: $level $case design not failed by the $check check"
        result=fail
      fi
    done

    echo "selftest: $level $case design: $result"
    if [ $result = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
