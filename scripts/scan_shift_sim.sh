#!/usr/bin/env bash
# Scan shift simulation of a stitched database or netlist (Verilator)
# Usage: scripts/scan_shift_sim.sh [DATABASE.odb | NETLIST.v]
set -euo pipefail

input=${1:-build/flow/4_2_scan.odb}
work=${SCAN_SIM_BUILD:-build/scan/sim}
threads=${SCAN_SIM_THREADS:-4}
libs=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

for tool in openroad yosys verilator; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN FAIL $tool is not installed"
    exit 2
  fi
done
if [ ! -f "$input" ]; then
  echo "SCAN FAIL no $input"
  exit 2
fi

# Netlist
case $input in
  *.odb)
    netlist=$work/netlist.v
    echo "read_db $input
write_verilog $netlist" > "$work/write_netlist.tcl"
    if ! openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
      echo "SCAN FAIL no netlist from $input, see $work/write_netlist.log"
      exit 2
    fi ;;
  *.v)
    netlist=$input ;;
  *)
    echo "SCAN FAIL $input is neither a database nor a netlist"
    exit 2 ;;
esac

# Cell models from Liberty
# Yosys models each cell's function, flops and latches included, but not the
# clock gates, which tb/scan_shift_cells.v adds.
if ! yosys -q -p "read_liberty -ignore_miss_func $libs/sg13g2_stdcell_slow_1p08V_125C.lib;
    read_liberty -ignore_miss_func $libs/sg13g2_io_slow_1p08V_3p0V_125C.lib;
    write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1; then
  echo "SCAN FAIL no cell models, see $work/cells.log"
  exit 2
fi

# Expected length
# Every scan flop is on the chain except those of the TAP, the test
# controller and the reset synchronizers.
chain_length=$(grep -E '^ *sg13g2_sdf' "$netlist" | grep -v -E 'u_core/u_(test|clock_reset)/' | wc -l)
echo "scan flops expected on the chain: $chain_length"

# Build and run
# Unoptimized C++ builds in half the time, and the run still takes under two
# minutes at 186,000 cells.
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -j "$threads" --top-module scan_shift_tb -Mdir "$work/obj" -CFLAGS -O0 \
    tb/scan_shift_tb.sv tb/scan_shift_cells.v "$work/cells.v" "$netlist" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1; then
  echo "SCAN FAIL Verilator build, see $work/build.log"
  exit 2
fi
built=$(date +%s)
status=0
timeout 1800 "$work/obj/Vscan_shift_tb" +chain_length=$chain_length > "$work/run.log" 2>&1 || status=$?
finished=$(date +%s)
cat "$work/run.log"
echo "build $((built - start)) s, run $((finished - built)) s"

if [ $status -ne 0 ] || grep -q '^SCAN FAIL' "$work/run.log" || ! grep -q '^SCAN PASS' "$work/run.log"; then
  echo "scan shift simulation failed"
  exit 1
fi
