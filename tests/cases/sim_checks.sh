#!/usr/bin/env bash
# Bad inputs for the scan shift and four-state checks

set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 SCAN_NETLIST CHAIN_REPORT XPROP_NETLIST" >&2
    exit 2
fi
scan_netlist=$1
chain_report=$2
xprop_netlist=$3
which=${SIM_CASES:-scan xprop}

root=$(cd "$(dirname "$0")/../.." && pwd)
cases_dir=${SIM_CASES_DIR:-$root/build/sim_checks/cases}
scan=$root/tests/scan_shift/run.sh
xprop=$root/tests/xprop/run.sh
edit=$root/tests/cases/netlist_edit.py
refused=0
missed=0
mkdir -p "$cases_dir"

# Run a check on a bad input; it must stop with a FAIL line
expect_fail() {
    local name=$1
    shift
    local log=$cases_dir/$name.log
    local start=$SECONDS
    echo "case $name: $*"
    "$@" > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -m 1 '^FAIL' "$log")
    if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        echo "case $name: refused with status $status in $((SECONDS - start)) s: $line"
        grep -E 'chain_[0-9]+ FAIL|FAIL:|^SCAN SHIFT FAIL|^XPROP FAIL' "$log" | grep -v "^$line\$" | head -5 | sed 's/^/    /'
        refused=$((refused + 1))
    else
        echo "case $name: MISSED, status $status and no FAIL line, see $log"
        missed=$((missed + 1))
    fi
}

# Make a broken copy, or count a miss if the copy cannot be made
make_copy() {
    if ! "$@"; then
        echo "case: cannot make the bad input with: $*"
        missed=$((missed + 1))
        return 1
    fi
}

if [[ " $which " == *" scan "* ]]; then
    expect_fail scan_missing_netlist "$scan" "$cases_dir/missing.v" "$chain_report"
    expect_fail scan_missing_tool env PATH=/usr/bin:/bin "$scan" "$scan_netlist" "$chain_report"

    if make_copy cp "$chain_report" "$cases_dir/garbled_chains.txt"; then
        sed -i '0,/^chain_1 /s/^chain_1 \(.*\)$/chain_1 \1 extra/' "$cases_dir/garbled_chains.txt"
        expect_fail scan_garbled_report "$scan" "$scan_netlist" "$cases_dir/garbled_chains.txt"
    fi

    if make_copy cp "$scan_netlist" "$cases_dir/truncated_scan.v"; then
        truncate -s 100000 "$cases_dir/truncated_scan.v"
        expect_fail scan_build_error env SCAN_BUILD_DIR="$cases_dir/scan_build_error" \
            "$scan" "$cases_dir/truncated_scan.v" "$chain_report"
    fi
    expect_fail scan_build_timeout env SCAN_BUILD_DIR="$cases_dir/scan_build_timeout" SCAN_BUILD_TIMEOUT=5 \
        "$scan" "$scan_netlist" "$chain_report"

    if make_copy python3 "$edit" "$scan_netlist" "$cases_dir/skipped_flop.v" --skip-scan-flop; then
        expect_fail scan_skipped_flop env SCAN_BUILD_DIR="$cases_dir/scan_skipped_flop" \
            "$scan" "$cases_dir/skipped_flop.v" "$chain_report"
    fi
fi

if [[ " $which " == *" xprop "* ]]; then
    expect_fail xprop_missing_netlist "$xprop" netlist "$cases_dir/missing.v"
    expect_fail xprop_missing_tool env PATH=/usr/bin:/bin "$xprop" netlist "$xprop_netlist"

    if make_copy cp "$xprop_netlist" "$cases_dir/truncated_xprop.v"; then
        truncate -s 100000 "$cases_dir/truncated_xprop.v"
        expect_fail xprop_build_error env XPROP_BUILD_DIR="$cases_dir/xprop_build_error" \
            "$xprop" netlist "$cases_dir/truncated_xprop.v"
    fi
    expect_fail xprop_run_timeout env XPROP_BUILD_DIR="$cases_dir/xprop_run_timeout" XPROP_RUN_TIMEOUT=2 \
        "$xprop" netlist "$xprop_netlist"

    if make_copy python3 "$edit" "$xprop_netlist" "$cases_dir/unknown_flop.v" --unknown-flop host_link_active_req; then
        expect_fail xprop_unknown_flop env XPROP_BUILD_DIR="$cases_dir/xprop_unknown_flop" \
            "$xprop" netlist "$cases_dir/unknown_flop.v"
    fi
fi

echo "cases: $refused refused, $missed missed"
[ "$missed" -eq 0 ]
