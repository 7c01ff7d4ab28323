#!/usr/bin/env bash
# Core unit benches and the mdet_core smoke run (Verilator); from the project root:
# tests/unit/run_core.sh [noise_track_tb] [tonemap_est_tb] [copy_comb_tb] [core_smoke_tb]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/core/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
mkdir -p "$build"
failures=0

run() {
    local top=$1
    shift
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL \
            --top-module "$top" -Mdir "$build/$top" "$root/tests/unit/$top.sv" "$@" $models \
            > "$build/$top.build.log" 2>&1; then
        echo "BUILD FAIL $top (see $build/$top.build.log)"
        failures=$((failures + 1))
        return
    fi
    "$build/$top/V$top" > "$build/$top.log" 2>&1
    if grep -q "^BENCH PASS" "$build/$top.log" && ! grep -q "BENCH FAIL" "$build/$top.log"; then
        echo "PASS $top $(grep FIGURE "$build/$top.log")"
    else
        echo "FAIL $top (see $build/$top.log)"
        failures=$((failures + 1))
    fi
}

tests=${*:-noise_track_tb tonemap_est_tb copy_comb_tb core_smoke_tb}
for test in $tests; do
    case $test in
        noise_track_tb)
            run noise_track_tb "$root/rtl/noise_track.sv" "$root/rtl/sram_512x64.sv" \
                "$root/rtl/clock_gate.sv" "$cells" ;;
        tonemap_est_tb)
            run tonemap_est_tb "$root/rtl/tonemap_est.sv" "$root/rtl/sram_512x32.sv" ;;
        copy_comb_tb)
            run copy_comb_tb "$root/rtl/copy_comb.sv" "$root/rtl/sram_512x64.sv" ;;
        core_smoke_tb)
            run core_smoke_tb $(ls "$root"/rtl/*.sv | grep -v -e mdet_chip -e /pad_) "$cells" ;;
        *)
            echo "FAIL $test (unknown)"
            failures=$((failures + 1)) ;;
    esac
done
exit $((failures > 0))
