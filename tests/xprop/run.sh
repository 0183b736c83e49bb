#!/usr/bin/env bash
# Four-state simulation after reset

set -uo pipefail

usage() {
    echo "usage: $0 netlist NETLIST | $0 rtl" >&2
    echo "FAIL xprop: wrong arguments"
    exit 2
}

mode=${1:-}
case "$mode" in
    netlist) [ $# -eq 2 ] || usage ;;
    rtl) [ $# -eq 1 ] || usage ;;
    *) usage ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xprop
build_dir=${XPROP_BUILD_DIR:-$root/build/sim_checks/xprop_$mode}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
macro_model=$root/sim/fakeregfile_128x64.sv
cycles=${XPROP_CYCLES:-600}
build_timeout=${XPROP_BUILD_TIMEOUT:-900}
run_timeout=${XPROP_RUN_TIMEOUT:-900}
start=$SECONDS

fail() {
    echo "FAIL xprop $mode: $1"
    exit 1
}

# Check the tools and inputs
for tool in python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -f "$macro_model" ] || fail "$macro_model is missing"
mkdir -p "$build_dir" || fail "cannot make $build_dir"
rm -f "$build_dir/xprop.vvp" "$build_dir/build.log" "$build_dir/run.log"

# Collect the design: the netlist with generated cell models, or the RTL
if [ "$mode" = netlist ]; then
    netlist=$2
    [ -f "$netlist" ] || fail "$netlist is missing"
    command -v yosys > /dev/null || fail "tool yosys not found"
    [ -d "$lib_dir" ] || fail "kit library folder $lib_dir is missing"
    echo "xprop netlist: $netlist"
    python3 "$root/tests/scan_shift/cell_models.py" --lib-dir "$lib_dir" --output "$build_dir/asap7_ss_cells.v" ||
        fail "cell models not generated"
    design=("$netlist" "$build_dir/asap7_ss_cells.v")
else
    [ -f "$root/design.json" ] || fail "$root/design.json is missing"
    mapfile -t design < <(cd "$root" && python3 -c \
        "import json; print('\n'.join(json.load(open('design.json'))['files']))") ||
        fail "cannot read the file list from design.json"
    [ ${#design[@]} -gt 0 ] || fail "design.json lists no file"
    for file in "${design[@]}"; do
        [ -f "$root/$file" ] || fail "$file is missing"
    done
    design=("${design[@]/#/$root/}")
    echo "xprop rtl: ${#design[@]} files from design.json"
fi

# Compile with Icarus
echo "xprop $mode: compiling with Icarus, limit $build_timeout s"
build_start=$SECONDS
timeout "$build_timeout" iverilog -g2012 -o "$build_dir/xprop.vvp" -s xprop_tb \
    "$here/xprop_tb.sv" "${design[@]}" "$macro_model" > "$build_dir/build.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    fail "compile timed out after $build_timeout s, see $build_dir/build.log"
elif [ $status -ne 0 ]; then
    grep -E 'error' "$build_dir/build.log" | head -5
    fail "compile failed with status $status ($(grep -c 'error' "$build_dir/build.log") error lines), see $build_dir/build.log"
fi
echo "xprop $mode: compiled in $((SECONDS - build_start)) s"

# Run from reset
timeout "$run_timeout" vvp -n "$build_dir/xprop.vvp" +cycles="$cycles" 2>&1 | tee "$build_dir/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
    fail "simulation timed out after $run_timeout s"
elif [ "$status" -ne 0 ]; then
    fail "simulation stopped with status $status"
fi
if grep -q 'FAIL' "$build_dir/run.log" || ! grep -q '^XPROP PASS' "$build_dir/run.log"; then
    fail "control outputs unknown after reset, see $build_dir/run.log"
fi
echo "PASS xprop $mode: $cycles cycles in $((SECONDS - start)) s"
