#!/usr/bin/env bash
# Four-state reset check of the RTL or a netlist (Icarus)
# Usage: scripts/reset_x_check.sh rtl [PATCH]
#        scripts/reset_x_check.sh netlist [NETLIST]
set -euo pipefail

level=${1:?rtl or netlist}
work=${RESET_CHECK_BUILD:-build/scan/reset}/$level
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
libs=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $pads/sg13g2_io.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rm -rf "$work"
mkdir -p "$work"

# Bond pads
# A placed netlist holds the ring's bond pads, which have no logic and no model
# in the kit's I/O library.
echo 'module bondpad_70x70 (pad); input pad; endmodule' > "$work/bondpad.v"
models="$models $work/bondpad.v"

for tool in iverilog vvp yosys python3; do
  if ! command -v $tool > /dev/null; then
    echo "RESET FAIL $tool is not installed"
    exit 2
  fi
done

# Design files
# Icarus cannot read every construct of the RTL (packed arrays as parameters),
# so Yosys elaborates it first. proc keeps every register and its reset, and
# the mux maps turn cells that Verilog has no operator for into gates. A patch
# goes to a copy of the RTL, never to the sources.
case $level in
  rtl)
    mkdir -p "$work/source"
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    for file in $files; do
      mkdir -p "$work/source/$(dirname "$file")"
      cp "$file" "$work/source/$file"
    done
    if [ $# -ge 2 ]; then
      if ! patch --quiet -p1 -d "$work/source" < "$2"; then
        echo "RESET FAIL $2 does not apply"
        exit 2
      fi
      echo "patched with $2"
    fi
    if ! yosys -q -l "$work/elaborate.log" -p "
        read_liberty -lib $libs/sg13g2_stdcell_slow_1p08V_125C.lib $libs/sg13g2_io_slow_1p08V_3p0V_125C.lib
        read_liberty -lib $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
        read_liberty -lib $sram_libs/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
        read_slang --top mdet_chip $(printf "$work/source/%s " $files)
        hierarchy -top mdet_chip
        proc
        bmuxmap
        demuxmap
        bwmuxmap
        write_verilog -noattr $work/rtl.v" > /dev/null 2>&1; then
      echo "RESET FAIL Yosys could not elaborate the RTL, see $work/elaborate.log"
      exit 2
    fi
    design=$work/rtl.v ;;
  netlist)
    design=${2:-build/flow/1_synth.v} ;;
  *)
    echo "RESET FAIL level $level is neither rtl nor netlist"
    exit 2 ;;
esac
if [ ! -f "$design" ]; then
  echo "RESET FAIL no $design"
  exit 2
fi

# Build and run
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -o "$work/reset_x.vvp" -s reset_x_tb \
    tb/reset_x_tb.sv $design $models > "$work/build.log" 2>&1; then
  echo "RESET FAIL Icarus build, see $work/build.log"
  exit 2
fi
status=0
timeout 1800 vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E '^RESET ' "$work/run.log" || true
echo "$level: $(( $(date +%s) - start )) s"

if [ $status -ne 0 ] || grep -q '^RESET FAIL' "$work/run.log" || ! grep -q '^RESET PASS' "$work/run.log"; then
  echo "reset check of the $level failed"
  exit 1
fi
