#!/usr/bin/env bash
# Project checks

# Each check runs and must pass. A failing check whose key stands in
# signoff/pending is reported as a listed miss and does not stop the run.

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
unlisted=()

run_check() {
  local key="$1"
  shift
  local log="build/checks/$key.log"
  mkdir -p build/checks
  echo "checks: $key: $*"
  if "$@" > "$log" 2>&1; then
    echo "checks: $key passed"
    passed=$((passed + 1))
  elif grep -q "^$key " signoff/pending 2>/dev/null; then
    echo "checks: $key failed, listed in signoff/pending (see $log)"
    tail -3 "$log"
    listed=$((listed + 1))
  else
    echo "checks: $key FAILED (see $log)"
    tail -20 "$log"
    failed=$((failed + 1))
    unlisted+=("$key")
  fi
}

# expect a check to reject a bad case
run_bad_case() {
  local key="$1"
  shift
  local log="build/checks/$key.log"
  mkdir -p build/checks
  echo "checks: $key: $* (must fail)"
  if "$@" > "$log" 2>&1; then
    echo "checks: $key FAILED: the bad case was accepted (see $log)"
    failed=$((failed + 1))
    unlisted+=("$key")
  else
    echo "checks: $key passed: the bad case was rejected"
    passed=$((passed + 1))
  fi
}

# expect a check to reject a bad case with the failure that the case names
run_bad_case_expect() {
  local key="$1"
  local case="$2"
  shift 2
  local log="build/checks/$key.log"
  local expect
  expect=$(sed -n 's/^# expect: //p' "$case")
  mkdir -p build/checks
  echo "checks: $key: $* (must fail with '$expect')"
  if "$@" > "$log" 2>&1; then
    echo "checks: $key FAILED: the bad case was accepted (see $log)"
    failed=$((failed + 1))
    unlisted+=("$key")
  elif grep -q "^FAIL: .*$expect" "$log"; then
    echo "checks: $key passed: the bad case was rejected"
    passed=$((passed + 1))
  else
    echo "checks: $key FAILED: the bad case stopped the check without '$expect' (see $log)"
    failed=$((failed + 1))
    unlisted+=("$key")
  fi
}

for check in "$@"; do
  case "$check" in
    latency)
      run_check latency scripts/check_latency.sh
      run_bad_case latency_bad_case scripts/check_latency.sh --patch tests/cases/latency_extra_stage.patch
      ;;
    four_state)
      run_check four_state scripts/check_four_state.sh
      run_check four_state_bad_case scripts/check_four_state.sh --patch tests/cases/four_state_no_stream_reset.patch
      ;;
    undriven)
      run_check undriven scripts/check_undriven.sh
      run_bad_case_expect undriven_bad_case tests/cases/undriven_late_declaration.patch \
        scripts/check_undriven.sh --patch tests/cases/undriven_late_declaration.patch
      ;;
    reset_copies)
      run_check reset_copies scripts/check_reset_copies.sh
      run_bad_case_expect reset_copies_bad_case tests/cases/reset_copies_table_start.patch \
        scripts/check_reset_copies.sh --patch tests/cases/reset_copies_table_start.patch
      ;;
    topmetal2)
      run_check topmetal2 "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py build/flow/final/ilion_sed.gds
      run_bad_case topmetal2_bad_case "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py build/flow/final/ilion_sed.gds \
        --add-shapes tests/cases/topmetal2_strap.txt
      ;;
    split_nets)
      run_check split_nets python3 flow/scripts/split_nets.py --check build/flow/final/ilion_sed_slow.spef
      run_bad_case_expect split_nets_bad_case tests/cases/split_net.spef \
        python3 flow/scripts/split_nets.py --check tests/cases/split_net.spef
      ;;
    scan_shift)
      run_check scan_shift scripts/check_scan_shift.sh
      run_check scan_shift_bad_case scripts/check_scan_shift.sh --case tests/cases/scan_chain_swapped.tcl
      ;;
    clock_tree)
      run_check clock_tree make --no-print-directory check-clock-tree
      # Each bad case breaks a limit of the slow corner, so it runs there alone.
      for case in tests/cases/clock_tree_*.tcl; do
        run_bad_case_expect "$(basename "$case" .tcl)_bad_case" "$case" \
          make --no-print-directory check-clock-tree CHECK_CASE="$case" CHECK_CORNERS=slow
      done
      ;;
    abstract)
      run_check abstract make --no-print-directory check-abstract
      run_bad_case_expect abstract_bad_case tests/cases/abstract_keepout.txt \
        make --no-print-directory check-abstract ABSTRACT_CASE=tests/cases/abstract_keepout.txt
      run_bad_case_expect abstract_layout_bad_case tests/cases/abstract_layout_keepout.txt \
        make --no-print-directory check-abstract ABSTRACT_CASE=tests/cases/abstract_layout_keepout.txt
      ;;
    views)
      run_check views make --no-print-directory check-handoff-sdc compare-model
      run_bad_case_expect views_bad_case tests/cases/handoff_sample_budget.txt \
        make --no-print-directory check-handoff-sdc HANDOFF_MODES=func HANDOFF_CASE=tests/cases/handoff_sample_budget.txt
      ;;
    *)
      echo "checks: unknown check $check"
      exit 2
      ;;
  esac
done

echo "$passed passed, $((failed + listed)) failed"
if [ "$listed" -gt 0 ]; then
  echo "checks: $listed failures are listed in signoff/pending"
fi
if [ "$failed" -gt 0 ]; then
  echo "checks: not listed: ${unlisted[*]}"
  exit 1
fi
