#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST CHAIN_REPORT" >&2
    echo "FAIL scan shift: wrong arguments"
    exit 2
fi
netlist=$1
chain_report=$2

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
build_dir=${SCAN_BUILD_DIR:-$root/build/sim_checks/scan}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
macro_model=$root/sim/fakeregfile_128x64.sv
jobs=${SIM_JOBS:-2}
build_timeout=${SCAN_BUILD_TIMEOUT:-1800}
run_timeout=${SCAN_RUN_TIMEOUT:-600}
start=$SECONDS

fail() {
    echo "FAIL scan shift: $1"
    exit 1
}

# Check the tools and inputs
for tool in python3 yosys verilator timeout make; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
done
for file in "$netlist" "$chain_report" "$macro_model"; do
    [ -f "$file" ] || fail "$file is missing"
done
[ -d "$lib_dir" ] || fail "kit library folder $lib_dir is missing"
mkdir -p "$build_dir" || fail "cannot make $build_dir"
rm -rf "$build_dir/obj" "$build_dir/build.log" "$build_dir/run.log"
echo "scan shift: netlist $netlist"
echo "scan shift: chain report $chain_report"

# Generate the cell models and the chain table
python3 "$here/cell_models.py" --lib-dir "$lib_dir" --output "$build_dir/asap7_ss_cells.v" ||
    fail "cell models not generated"
python3 "$here/chain_config.py" --report "$chain_report" --netlist "$netlist" \
    --output "$build_dir/scan_chains.svh" || fail "chain table not generated"

# Build the bench with the netlist. Verilator is used because the shift
# toggles every flop in every cycle, which takes Icarus about 18 minutes.
echo "scan shift: building with Verilator, $jobs jobs, limit $build_timeout s"
build_start=$SECONDS
timeout "$build_timeout" verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb --Mdir "$build_dir/obj" -I"$build_dir" \
    "$here/scan_shift_tb.sv" "$netlist" "$build_dir/asap7_ss_cells.v" "$macro_model" \
    > "$build_dir/build.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    fail "build timed out after $build_timeout s, see $build_dir/build.log"
elif [ $status -ne 0 ]; then
    grep -E '%Error' "$build_dir/build.log" | head -5
    fail "build failed with status $status, see $build_dir/build.log"
fi
echo "scan shift: built in $((SECONDS - build_start)) s"

# Shift, starting from random flop contents
timeout "$run_timeout" "$build_dir/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 2>&1 |
    tee "$build_dir/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
    fail "simulation timed out after $run_timeout s"
elif [ "$status" -ne 0 ]; then
    fail "simulation stopped with status $status"
fi
if grep -q 'FAIL' "$build_dir/run.log" || ! grep -q '^SCAN SHIFT PASS' "$build_dir/run.log"; then
    fail "$(grep -c 'chain_[0-9]* FAIL' "$build_dir/run.log") chains differ from the report, see $build_dir/run.log"
fi
echo "PASS scan shift: $(grep -c 'chain_[0-9]* ok' "$build_dir/run.log") chains in $((SECONDS - start)) s"
