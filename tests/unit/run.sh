#!/usr/bin/env bash
# Unit tests: lint, synthesis check and Verilator simulations

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
sim_dir=${SIM_DIR:-$root/sim}
unit_dir=$root/tests/unit
build_dir=${BUILD_DIR:-$root/build/periph/unit}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_lib=$flow_home/platforms/asap7/lib/NLDM
jobs=2
sim_timeout=600

passed=0
failed=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1: $2"
    failed=$((failed + 1))
}

mkdir -p "$build_dir"

# Check the tools and the kit files
for tool in verilator yosys timeout; do
    if ! command -v "$tool" > /dev/null; then
        fail "tool $tool" "not found"
    fi
done
for file in "$kit_cells" "$kit_lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" "$kit_lib/fakeregfile_128x64.lib"; do
    if [ ! -f "$file" ]; then
        fail "kit file $(basename "$file")" "missing"
    fi
done

rtl_files="$rtl_dir/ptb_cfg_pkg.sv $rtl_dir/ptb_sync.sv $rtl_dir/ptb_reset_sync.sv $rtl_dir/ptb_clock_gate.sv
    $rtl_dir/ptb_regfile_128x64.sv $rtl_dir/ptb_opcode_map.sv $rtl_dir/ptb_cfg_event_counter.sv
    $rtl_dir/ptb_cfg_link.sv $rtl_dir/ptb_cfg_ahb.sv $rtl_dir/ptb_cfg_regs.sv $rtl_dir/ptb_cfg.sv"
cfg_files="$rtl_dir/ptb_cfg_pkg.sv $rtl_dir/ptb_sync.sv $rtl_dir/ptb_reset_sync.sv $rtl_dir/ptb_opcode_map.sv
    $rtl_dir/ptb_cfg_event_counter.sv $rtl_dir/ptb_cfg_link.sv $rtl_dir/ptb_cfg_ahb.sv $rtl_dir/ptb_cfg_regs.sv
    $rtl_dir/ptb_cfg.sv"

# Lint one module with every warning enabled
lint() {
    local top=$1
    shift
    echo "lint $top"
    if verilator --lint-only -Wall --timescale 1ns/1ps "$unit_dir/kit_cells.vlt" "$@" --top-module "$top" \
        > "$build_dir/lint_$top.log" 2>&1; then
        pass "lint $top"
    else
        fail "lint $top" "see $build_dir/lint_$top.log"
        grep '%' "$build_dir/lint_$top.log" | head -5
    fi
}

lint ptb_sync "$rtl_dir/ptb_sync.sv"
lint ptb_reset_sync "$rtl_dir/ptb_reset_sync.sv"
lint ptb_clock_gate "$rtl_dir/ptb_clock_gate.sv" -v "$kit_cells"
lint ptb_regfile_128x64 "$rtl_dir/ptb_regfile_128x64.sv" "$sim_dir/fakeregfile_128x64.sv"
lint fakeregfile_128x64 "$sim_dir/fakeregfile_128x64.sv"
lint ptb_opcode_map "$rtl_dir/ptb_opcode_map.sv"
lint ptb_cfg_event_counter "$rtl_dir/ptb_cfg_event_counter.sv"
lint ptb_cfg_link "$rtl_dir/ptb_cfg_link.sv"
lint ptb_cfg_ahb "$rtl_dir/ptb_cfg_ahb.sv" "$rtl_dir/ptb_sync.sv"
lint ptb_cfg_regs "$rtl_dir/ptb_cfg_regs.sv" "$rtl_dir/ptb_sync.sv" "$rtl_dir/ptb_cfg_event_counter.sv"
lint ptb_cfg "$rtl_dir/ptb_cfg.sv" "$rtl_dir/ptb_cfg_ahb.sv" "$rtl_dir/ptb_cfg_regs.sv" "$rtl_dir/ptb_cfg_link.sv" \
    "$rtl_dir/ptb_sync.sv" "$rtl_dir/ptb_cfg_event_counter.sv"
# shellcheck disable=SC2086
lint periphery_top $rtl_files "$sim_dir/fakeregfile_128x64.sv" "$unit_dir/periphery_top.sv" -v "$kit_cells"

# Elaborate the set for synthesis, with the kit cell and the macro as black boxes
echo "synthesis check periphery_top"
if TMPDIR=/tmp yosys -p "read_liberty -lib $kit_lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $kit_lib/fakeregfile_128x64.lib;
        read_slang $(echo $rtl_files) $unit_dir/periphery_top.sv --top periphery_top;
        hierarchy -check -top periphery_top; proc; opt; check -assert; stat" \
        > "$build_dir/yosys_periphery_top.log" 2>&1; then
    if grep -q '\$dlatch' "$build_dir/yosys_periphery_top.log"; then
        fail "synthesis check" "latch inferred"
    elif [ "$(grep -E '^ +[0-9]+ +\$adff' "$build_dir/yosys_periphery_top.log" | awk '{print $1}')" != "4" ]; then
        fail "synthesis check" "asynchronous flops other than the four of the reset synchronizers"
    else
        pass "synthesis check"
    fi
else
    fail "synthesis check" "see $build_dir/yosys_periphery_top.log"
fi

# Build and run one simulation; extra arguments after -- go to the simulation.
# With REUSE=1 the last build is run again if it was of the same top.
built=
simulate() {
    local top=$1
    shift
    local files=()
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        files+=("$1")
        shift
    done
    [ $# -gt 0 ] && shift
    local name=$top${RUN_TAG:-}
    if [ "${REUSE:-0}" = 1 ] && [ "$built" = "$top" ]; then
        echo "reuse the build of $top"
    else
        built=
        echo "build $top"
        if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                --x-assign unique --x-initial unique "$unit_dir/kit_cells.vlt" \
                --Mdir "$build_dir/obj_$top" --top-module "$top" "${files[@]}" \
                > "$build_dir/build_$top.log" 2>&1; then
            fail "$name" "build failed, see $build_dir/build_$top.log"
            return
        fi
        built=$top
    fi
    echo "run $name $*"
    timeout "$sim_timeout" "$build_dir/obj_$top/V$top" +verilator+rand+reset+2 "$@" \
        > "$build_dir/run_$name.log" 2>&1
    local status=$?
    tail -n 3 "$build_dir/run_$name.log"
    if [ $status -ne 0 ]; then
        fail "$name" "exit status $status, see $build_dir/run_$name.log"
    elif grep -q 'UNIT FAIL' "$build_dir/run_$name.log" || ! grep -q 'UNIT PASS' "$build_dir/run_$name.log"; then
        fail "$name" "see $build_dir/run_$name.log"
    else
        pass "$name"
    fi
}

simulate tb_ptb_sync "$rtl_dir/ptb_sync.sv" "$unit_dir/tb_ptb_sync.sv"
simulate tb_ptb_reset_sync "$rtl_dir/ptb_reset_sync.sv" "$unit_dir/tb_ptb_reset_sync.sv"
simulate tb_ptb_clock_gate "$rtl_dir/ptb_clock_gate.sv" "$unit_dir/tb_ptb_clock_gate.sv" -v "$kit_cells"
simulate tb_ptb_opcode_map "$rtl_dir/ptb_cfg_pkg.sv" "$rtl_dir/ptb_opcode_map.sv" "$unit_dir/tb_ptb_opcode_map.sv"
simulate tb_fakeregfile_128x64 "$sim_dir/fakeregfile_128x64.sv" "$unit_dir/tb_fakeregfile_128x64.sv" -- +verilator+seed+11
simulate tb_ptb_regfile_128x64 "$rtl_dir/ptb_regfile_128x64.sv" "$sim_dir/fakeregfile_128x64.sv" \
    "$unit_dir/tb_ptb_regfile_128x64.sv"
# Run the picker benches; the data pickers' output wait stands as a listed
# miss while one set's channel closes alone (signoff/pending, key unit)
for seed in 1 2 3 4; do
    REUSE=1 RUN_TAG=_seed$seed simulate tb_ptb_picker "$rtl_dir/ptb_pkg.sv" "$rtl_dir/ptb_picker.sv" "$rtl_dir/ptb_data_picker.sv" \
        "$unit_dir/tb_ptb_picker.sv" \
        -- +seed=$seed +cycles=40000 +listed=output_wait
done
# Run the data picker in lockstep with its reference at 96, 100 and 128 entries
for seed in 1 2; do
    REUSE=1 RUN_TAG=_seed$seed simulate tb_ptb_data_picker_lockstep "$rtl_dir/ptb_pkg.sv" "$unit_dir/ptb_data_picker_ref.sv" \
        "$rtl_dir/ptb_data_picker.sv" "$unit_dir/tb_ptb_data_picker_lockstep.sv" -- +seed=$seed +cycles=300000
done
if [ -f "$unit_dir/tb_ptb_cfg.sv" ]; then
    for seed in 1 2 3; do
        # shellcheck disable=SC2086
        RUN_TAG=_seed$seed simulate tb_ptb_cfg $cfg_files "$unit_dir/tb_ptb_cfg.sv" -- +verilator+seed+$seed +seed=$seed +trials=1000 +reset_ns=20
    done
else
    fail "tb_ptb_cfg" "test file missing"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
