#!/usr/bin/env bash
# ============================================================================
# fault_bench.sh - one-line faults outside the sign-off draw, and the bench
# case that catches each
# ============================================================================
#
# Usage: fault_bench.sh [bad]
# Each patch of formal/faults is applied to a copy of rtl/ under
# build/faults, and the named run of the bench must fail in the named case.
# With 'bad', a patch that changes only a comment goes through the same
# steps instead, and the script fails when the bench passes on it.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/faults

# patch  bench run  bench case
faults=(
  "pack_capture_valid_reset  test=resets  core_reset_in_full_rate_save"
  "seq_save_result_reset     test=resets  register_reset_values"
)

if [[ ${1:-} == bad ]]; then
  faults=("bad_comment_only  test=resets  core_reset_in_full_rate_save")
fi

say() {
  printf 'fault_bench: %s\n' "$*"
}

for tool in verilator patch timeout; do
  command -v "$tool" > /dev/null || { say "FAIL, $tool not found"; exit 1; }
done

open=0
for entry in "${faults[@]}"; do
  read -r name run case_name <<< "$entry"
  patch_file=$root/formal/faults/$name.patch
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  if [[ ! -f $patch_file ]]; then
    say "$name: NOT CAUGHT, patch $patch_file not found"
    open=$((open + 1))
    continue
  fi
  cp -r "$root/rtl" "$out/$name/rtl"
  if ! patch -s -p1 -d "$out/$name" < "$patch_file"; then
    say "$name: NOT CAUGHT, patch does not apply"
    open=$((open + 1))
    continue
  fi
  if diff -rq "$root/rtl" "$out/$name/rtl" > /dev/null; then
    say "$name: NOT CAUGHT, patch changes nothing"
    open=$((open + 1))
    continue
  fi
  "$root/formal/mutant_bench.sh" "$out/$name/rtl" "$out/$name/bench" "+$run" > "$out/$name/bench.out" 2>&1
  status=$?
  log=$out/$name/bench/run.log
  if (( status == 1 )) && grep -q "^BENCH FAIL.*\[case $case_name\]" "$log"; then
    say "$name: CAUGHT by bench case $case_name (+$run): $(grep -m1 "^BENCH FAIL.*\[case $case_name\]" "$log")"
  elif (( status == 0 )); then
    say "$name: NOT CAUGHT, the bench passes on the fault"
    open=$((open + 1))
  elif (( status == 1 )); then
    say "$name: NOT CAUGHT, the bench fails but not in case $case_name (see $log)"
    open=$((open + 1))
  else
    say "$name: NOT CAUGHT, bench not run ($(cat "$out/$name/bench.out"))"
    open=$((open + 1))
  fi
done

if [[ ${1:-} == bad ]]; then
  if (( open > 0 )); then
    say "FAIL as expected, a fault that changes nothing is reported as not caught"
    exit 1
  fi
  say "the harmless patch was reported as caught"
  exit 0
fi

if (( open > 0 )); then
  say "FAIL, $open of ${#faults[@]} faults not caught"
  exit 1
fi
say "PASS, ${#faults[@]} of ${#faults[@]} faults caught"
