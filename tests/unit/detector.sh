#!/bin/sh
# Unit benches of the detector units against the reference model (Verilator, or Icarus with -i).
# From the project root: tests/unit/detector.sh [-i] [-b] [-n COUNT] [bench ...]
# -b flips one expected bit per vector file and passes only if every bench then fails.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${DETECTOR_BUILD:-$root/build/detector/unit}
simulator=verilator
count=3000
corrupt=""
while getopts "ibn:" option; do
  case $option in
    i) simulator=icarus ;;
    b) corrupt=--corrupt ;;
    n) count=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
benches=${*:-"rotate cand_select_k4 cand_select_k2 cand_select_k8 cand_lane llr_maxlog_k4 llr_maxlog_k2 llr_maxlog_k8 chain_k4 chain_k2 chain_k8"}
mkdir -p "$build"
vectors=$build/vectors
python3 "$root/tests/unit/detector_vectors.py" --out "$vectors" --count "$count" --lanes 4 2 8 $corrupt || exit 2
rtl=$root/rtl
unit=$root/tests/unit

# Compile and run one bench; 0 on PASS, 1 on a failed check, 2 if it cannot run
run_one() {
  name=$1
  case $name in
    rotate) top=rotate_tb; sources="$rtl/rotate.sv"; lanes=4 ;;
    cand_select_k*) top=cand_select_tb; sources="$rtl/cand_select.sv"; lanes=${name#cand_select_k} ;;
    cand_lane) top=cand_lane_tb; sources="$rtl/cand_lane.sv"; lanes=4 ;;
    llr_maxlog_k*) top=llr_maxlog_tb; sources="$rtl/llr_maxlog.sv"; lanes=${name#llr_maxlog_k} ;;
    chain_k*) top=detector_chain_tb
      sources="$rtl/rotate.sv $rtl/cand_select.sv $rtl/cand_lane.sv $rtl/llr_maxlog.sv"
      lanes=${name#chain_k} ;;
    *) echo "FAIL $name (unknown bench)"; return 2 ;;
  esac
  log=$build/$name.$simulator.log
  work=$build/$name.$simulator
  if [ $simulator = verilator ]; then
    rm -rf "$work"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
        -GK=$lanes --top-module $top -Mdir "$work" "$unit/$top.sv" $sources > "$log" 2>&1; then
      echo "FAIL $name (compile, see $log)"
      return 2
    fi
    "$work/V$top" +vectors="$vectors/$name.hex" >> "$log" 2>&1
  else
    if ! iverilog -g2012 -P$top.K=$lanes -o "$work.vvp" -s $top "$unit/$top.sv" $sources > "$log" 2>&1; then
      echo "FAIL $name (compile, see $log)"
      return 2
    fi
    vvp -n "$work.vvp" +vectors="$vectors/$name.hex" >> "$log" 2>&1
  fi
  result=$(grep -E "^(PASS|FAIL) " "$log" | tail -1)
  if [ -z "$result" ]; then
    echo "FAIL $name (no verdict, see $log)"
    return 2
  fi
  if [ -n "$corrupt" ]; then
    case $result in
      FAIL*) echo "PASS $name fails on the corrupted vectors [$simulator]"; return 0 ;;
      *) echo "FAIL $name passes the corrupted vectors [$simulator]"; return 1 ;;
    esac
  fi
  echo "$result [$name, $simulator]"
  case $result in PASS*) return 0 ;; *) return 1 ;; esac
}

status=0
for bench in $benches; do
  run_one "$bench" || status=1
done
exit $status
