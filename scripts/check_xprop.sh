#!/usr/bin/env bash
# ============================================================================
# check_xprop.sh - no unknown control output after reset
# ============================================================================
#
# Usage: check_xprop.sh [rtl_dir] [out_dir]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
out_dir=${2:-$root/build/checks/xprop}
kit_cells=${PSR_KIT_SEQ_CELLS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
sim_seconds=${PSR_XPROP_SECONDS:-300}

failed=0

fail() {
  echo "check_xprop: FAIL  $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -f $kit_cells ]] || fail "kit cell models $kit_cells not found"
rtl_files=("$rtl_dir"/*.sv)
[[ -f ${rtl_files[0]} ]] || fail "no RTL in $rtl_dir"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven,
# so the clock gate model would never pass a clock
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[[ -n $version ]] || fail "cannot read the iverilog version"
(( version >= 13 )) || fail "iverilog $version found, version 13 or later needed for the kit's clock gate model"

# The timescale of the testbench carries over to the RTL, which has none, so
# the testbench goes first. The clock gate cell comes from the kit's model.
timeout "$sim_seconds" iverilog -g2012 -s psr_xcheck_tb -o "$out_dir/xcheck.vvp" \
  "$root/tb/xcheck/psr_xcheck_tb.sv" "${rtl_files[@]}" "$root"/tb/models/*.sv \
  -l "$kit_cells" > "$out_dir/compile.log" 2>&1
compile_status=$?

# Icarus widens the sensitivity of always_comb blocks with constant selects,
# which changes no result, and it ignores the kit's specify paths. Any other
# message fails the check.
sensitivity=0
specify=0
while IFS= read -r line; do
  if [[ $line == *"sorry: constant selects in always_* processes are not "*"supported"* ]]; then
    sensitivity=$((sensitivity + 1))
  elif [[ $line == "$kit_cells:"*"sorry: ifnone with an edge-sensitive path is not supported." ]]; then
    specify=$((specify + 1))
  else
    echo "check_xprop: compile  $line"
    failed=1
  fi
done < "$out_dir/compile.log"
(( compile_status == 124 )) && fail "iverilog timed out after $sim_seconds s"
if (( compile_status != 0 || failed )); then
  fail "iverilog exit $compile_status, see $out_dir/compile.log"
fi
echo "check_xprop: compile  PASS  (Icarus $version, $sensitivity widened sensitivity lists, $specify kit specify paths ignored)"

# ----------------------------------------------------------------------------
# Simulate and judge
# ----------------------------------------------------------------------------

# joint: both pins low together for 4 cycles of clk_csr at power-up
# own:   each pin low for 4 cycles of its own clock at power-up
# Both runs then reset each domain alone for 4 cycles of its clock.
total=0
for mode in joint own; do
  log="$out_dir/sim_$mode.log"
  timeout "$sim_seconds" vvp -n "$out_dir/xcheck.vvp" "+powerup=$mode" > "$log" 2>&1
  sim_status=$?
  (( sim_status == 124 )) && fail "$mode: vvp timed out after $sim_seconds s"
  (( sim_status != 0 )) && fail "$mode: vvp exit $sim_status, see $log"

  controls=0
  datas=0
  done_line=""
  unknown_data=()
  while IFS= read -r line; do
    if [[ $line =~ ^xcheck:\ control\ ([a-z0-9_]+)\ samples=([0-9]+)\ x=([0-9]+)\ first=(-?[0-9]+)\ phase=(.+)$ ]]; then
      name=${BASH_REMATCH[1]}
      samples=${BASH_REMATCH[2]}
      unknown=${BASH_REMATCH[3]}
      first=${BASH_REMATCH[4]}
      phase=${BASH_REMATCH[5]}
      controls=$((controls + 1))
      if (( samples > 0 && unknown == 0 )); then
        verdict=PASS
      else
        verdict=FAIL
        failed=$((failed + 1))
      fi
      detail="$((samples - unknown)) of $samples samples known"
      (( unknown > 0 )) && detail="$detail, X or Z from $first ps ($phase)"
      printf 'check_xprop: %-5s %-20s %s  %s\n' "$mode" "$name" "$verdict" "$detail"
    elif [[ $line =~ ^xcheck:\ data\ ([a-z0-9_]+)\ width=([0-9]+)\ x_bits=([0-9]+)$ ]]; then
      datas=$((datas + 1))
      (( BASH_REMATCH[3] > 0 )) && unknown_data+=("${BASH_REMATCH[1]} ${BASH_REMATCH[3]}/${BASH_REMATCH[2]}")
    elif [[ $line =~ ^xcheck:\ powerup\  ]]; then
      :
    elif [[ $line =~ ^xcheck:\ done\ control=([0-9]+)\ data=([0-9]+)$ ]]; then
      done_line=$line
      expected_controls=${BASH_REMATCH[1]}
      expected_datas=${BASH_REMATCH[2]}
    elif [[ $line =~ ^.*psr_xcheck_tb\.sv:[0-9]+:\ \$finish\ called\ at ]]; then
      :
    else
      fail "$mode: unparsed line: $line"
    fi
  done < "$log"

  [[ -n $done_line ]] || fail "$mode: simulation ended without its report, see $log"
  if (( controls != expected_controls || datas != expected_datas )); then
    fail "$mode: $controls control and $datas data lines, $expected_controls and $expected_datas expected"
  fi
  total=$((total + controls))

  # Data outputs may stay unknown, so they are listed but not judged
  if (( ${#unknown_data[@]} )); then
    list=$(printf '%s, ' "${unknown_data[@]}")
    echo "check_xprop: $mode data outputs with X bits at the end (not judged): ${list%, }"
  fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if (( failed )); then
  echo "check_xprop: FAIL  $failed of $total control outputs unknown after reset"
  exit 1
fi
echo "check_xprop: PASS  $total control outputs known after reset"
