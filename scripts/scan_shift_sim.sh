#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh - scan shift simulation of the final database
# ============================================================================

set -uo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: scan_shift_sim.sh DATABASE CHAIN_FILE OUT_DIR [\"CHAIN POSITION\"]"
  echo "scan_shift: FAIL, bad arguments"
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -ms "$1")
chain_file=$(realpath -ms "$2")
out=$(realpath -ms "$3")
break_at=${4:-}

platform=${PSR_SCAN_PLATFORM:-/opt/orfs/flow/platforms/asap7}
python=${PSR_SCAN_PYTHON:-python3}
bits=${PSR_SCAN_BITS:-256}
seed=${PSR_SCAN_SEED:-1}
limit=${PSR_SCAN_TIMEOUT:-1800}

# run_step: name, log, command. A failed, crashed or timed-out step ends
# the run with FAIL.
run_step() {
  local name=$1 log=$2
  shift 2
  local start=$SECONDS status=0
  timeout "$limit" "$@" > "$log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    echo "scan_shift: FAIL, $name timed out after $limit s (log $log)"
    exit 1
  elif [ $status -ne 0 ]; then
    tail -n 20 "$log"
    echo "scan_shift: FAIL, $name exited with status $status (log $log)"
    exit 1
  fi
  echo "scan_shift: $name done in $((SECONDS - start)) s"
}

for file in "$database" "$chain_file" "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeregfile_128x64.sv"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL, missing $file"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out/models"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

PSR_SCAN_ODB=$database PSR_SCAN_CHAINS=$chain_file PSR_SCAN_BREAK=$break_at \
PSR_SCAN_NETLIST=$out/psr.v \
  run_step netlist "$out/netlist.log" openroad -no_splash -threads 4 -exit "$root/scripts/scan_shift_netlist.tcl"
grep '^scan_shift_netlist: SI' "$out/netlist.log" || true

run_step bench "$out/bench.log" "$python" "$root/scripts/scan_shift_check.py" dut "$out/psr.v" "$out/scan_shift_dut.svh"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's models are RVT only, so each is renamed for the L and SL cells
# of the netlist. Flop outputs get 0.1 ns so that no flop can take the new
# value of the flop before it, whatever order the simulator takes through
# the zero-delay clock tree.
models=()
for source in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  for flavor in R L SL; do
    model=$out/models/$(basename "$source" .v)_$flavor.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
        -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.1 (QN, int_fwire_IQN);/' "$source" > "$model"
    models+=("$model")
  done
done
if [ ${#models[@]} -eq 0 ] || ! grep -q 'buf #0.1 (QN' "$out"/models/*SEQ*_L.v; then
  echo "scan_shift: FAIL, no cell models or no flop output delay in $platform/verilog/stdcell"
  exit 1
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

cycles=$("$python" "$root/scripts/scan_shift_check.py" cycles "$chain_file" "$bits" 2>&1)
if ! [[ $cycles =~ ^[0-9]+$ ]]; then
  echo "$cycles"
  echo "scan_shift: FAIL, no cycle count from $chain_file"
  exit 1
fi
echo "scan_shift: $cycles cycles per clock"

run_step compile "$out/compile.log" iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  "$root/scripts/scan_shift_tb.sv" "$out/psr.v" "${models[@]}" \
  "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeregfile_128x64.sv"

cd "$out"
run_step simulation "$out/simulation.log" vvp -n "$out/scan_shift.vvp" +cycles="$cycles" +seed="$seed"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

status=0
"$python" "$root/scripts/scan_shift_check.py" check "$chain_file" "$out/scan_shift.log" "$cycles" "$bits" \
  | tee "$out/check.log" || status=$?
if [ $status -ne 0 ] && ! tail -n 1 "$out/check.log" | grep -q '^scan_shift: FAIL'; then
  echo "scan_shift: FAIL, result check exited with status $status"
fi
exit $status
