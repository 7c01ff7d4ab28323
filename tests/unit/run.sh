#!/bin/sh
# Unit tests of the link units and wrappers (Icarus, with the kit's cell and SRAM models).
# From the project root: tests/unit/run.sh [test ...] [-D BREAK_x], or tests/unit/run.sh breaks
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
mkdir -p "$build"

cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_io.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl=$root/rtl
unit=$root/tests/unit
common="$rtl/clock_reset.sv $rtl/clock_gate.sv $rtl/clock_mux.sv $rtl/reset_sync.sv $rtl/sync_2ff.sv"

# Compile and run one test, print its verdict; 0 on PASS, 1 on a failed check, 2 if it cannot run
run_one() {
  test=$1
  defines=$2
  tag=$3
  case $test in
    tb_fifo) sources="$unit/fifo_traffic.sv $rtl/async_fifo.sv $rtl/rx_fifo.sv" ;;
    tb_rx_link) sources="$rtl/rx_link.sv $rtl/async_fifo.sv $rtl/rx_fifo.sv" ;;
    tb_tx_link) sources="$rtl/tx_link.sv $rtl/async_fifo.sv $rtl/clock_forward.sv" ;;
    tb_sram) sources="$rtl/sram_512x64.sv $rtl/sram_512x32.sv" ;;
    tb_clock_reset) sources="" ;;
    *) echo "FAIL $test (unknown test)"; return 2 ;;
  esac
  log=$build/$test$tag.log
  if ! iverilog -g2012 -DFUNCTIONAL $defines -o "$build/$test$tag.vvp" -s "$test" \
      "$unit/$test.sv" $sources $common $models > "$log" 2>&1; then
    echo "FAIL $test (compile, see $log)"
    return 2
  fi
  vvp -n "$build/$test$tag.vvp" >> "$log" 2>&1
  result=$(grep -E "^(PASS|FAIL) $test" "$log" | tail -1)
  if [ -z "$result" ]; then
    echo "FAIL $test (no verdict, see $log)"
    return 2
  fi
  echo "$result"
  case $result in PASS*) return 0 ;; *) return 1 ;; esac
}

status=0

# Every check must fail on a deliberately broken design
if [ "${1:-}" = breaks ]; then
  for pair in tb_fifo:BREAK_FULL tb_fifo:BREAK_HANDSHAKE tb_rx_link:BREAK_HUNT tb_rx_link:BREAK_COUNT \
      tb_tx_link:BREAK_MASK tb_tx_link:BREAK_FRAME tb_tx_link:BREAK_PAIR tb_sram:BREAK_MASK \
      tb_clock_reset:BREAK_MASK; do
    test=${pair%%:*}
    define=${pair#*:}
    run_one "$test" "-D$define" "_$define" > /dev/null
    if [ $? -eq 1 ]; then
      echo "caught $test with $define"
    else
      echo "MISSED $test with $define"
      status=1
    fi
  done
  exit $status
fi

tests=""
defines=""
while [ $# -gt 0 ]; do
  case $1 in
    -D) defines="$defines -D$2"; shift ;;
    *) tests="$tests $1" ;;
  esac
  shift
done
[ -n "$tests" ] || tests="tb_fifo tb_rx_link tb_tx_link tb_sram tb_clock_reset"

for test in $tests; do
  run_one "$test" "$defines" "" || status=1
done
exit $status
