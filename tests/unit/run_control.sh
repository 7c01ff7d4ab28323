#!/usr/bin/env bash
# Unit benches of spi_slave, regs, test_ctrl, jtag_tap and mbist (Verilator). Each bench runs
# once as written, then once per check with +corrupt=NAME, which must make that check fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/control/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
failures=0

compile() {
    local top=$1
    shift
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$top" \
        -Mdir "$build/$top" "$@" > "$build/$top.build.log" 2>&1 \
        || { echo "BUILD FAIL $top (see $build/$top.build.log)"; failures=$((failures + 1)); return 1; }
}

bench() {
    local top=$1
    local log=$build/$top.log
    "$build/$top/V$top" > "$log" 2>&1
    if grep -q "^UNIT PASS" "$log" && ! grep -q "^CHECK FAIL" "$log"; then
        echo "PASS $top: $(grep -c '^CHECK PASS' "$log") checks"
    else
        echo "FAIL $top"
        grep "^CHECK FAIL\|^UNIT" "$log"
        failures=$((failures + 1))
        return
    fi

    # Every check name must fail when its observed value is corrupted
    local names
    names=$(sed -n 's/^CHECK PASS \([^ ]*\).*/\1/p' "$log" | sort -u)
    local seen=0
    for name in $names; do
        if "$build/$top/V$top" +corrupt="$name" 2>&1 | grep -q "^CHECK FAIL $name:"; then
            seen=$((seen + 1))
        else
            echo "FAIL $top: check $name did not fail on a corrupted value"
            failures=$((failures + 1))
        fi
    done
    echo "PASS $top: $seen of $(echo "$names" | wc -w) check names seen to fail on a corrupted value"
}

compile spi_regs_tb "$root/tests/unit/spi_regs_tb.sv" "$root/rtl/spi_slave.sv" \
    "$root/rtl/regs.sv" "$root/rtl/sync_2ff.sv" && bench spi_regs_tb

compile test_ctrl_tb "$root/tests/unit/test_ctrl_tb.sv" "$root/rtl/test_ctrl.sv" \
    "$root/rtl/jtag_tap.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" && bench test_ctrl_tb

compile mbist_tb "$root/tests/unit/mbist_tb.sv" "$root/rtl/mbist.sv" && bench mbist_tb

# The wrapper run has one check, shown to fail by a flipped read data bit
if compile mbist_wrapper_tb -DFUNCTIONAL "$root/tests/unit/mbist_wrapper_tb.sv" "$root/rtl/mbist.sv" \
    "$root/rtl/sram_512x64.sv" "$root/rtl/sram_512x32.sv" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; then
    if "$build/mbist_wrapper_tb/Vmbist_wrapper_tb" | grep -q "^UNIT PASS"; then
        echo "PASS mbist_wrapper_tb"
    else
        echo "FAIL mbist_wrapper_tb"
        failures=$((failures + 1))
    fi
    if "$build/mbist_wrapper_tb/Vmbist_wrapper_tb" +flip_macro=5 | grep -q "^CHECK FAIL wrapper_march: done 1 fail 020"; then
        echo "PASS mbist_wrapper_tb: a flipped bit of macro 5 sets fail bit 5 alone"
    else
        echo "FAIL mbist_wrapper_tb: a flipped bit of macro 5 was not reported"
        failures=$((failures + 1))
    fi
fi

if [ "$failures" -eq 0 ]; then
    echo "UNIT PASS"
else
    echo "UNIT FAIL ($failures)"
    exit 1
fi
