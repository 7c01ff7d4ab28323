#!/usr/bin/env bash
# Idle standard-cell power against the full-band workload, from netlist activity
# Usage: scripts/idle_power.sh [DATABASE.odb]
set -euo pipefail

database=${1:-build/flow/6_final.odb}
work=${IDLE_POWER_BUILD:-build/verif/idle_power}
threads=${IDLE_POWER_THREADS:-3}
libs=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Limits
# The idle figure may be at most 15% of the workload's, and nearly every
# standard-cell pin must take its activity from the simulation.
ratio_limit=0.15
share_limit=0.98

# Windows
# Idle starts after the setup and noise fill, once every gate has closed. The
# workload window starts 10 us into the first data symbol, well after the
# preamble, with the pipeline full and words leaving.
settle_ns=${IDLE_SETTLE_NS:-2000}
idle_ns=${IDLE_WINDOW_NS:-10000}
workload_ns=${WORKLOAD_WINDOW_NS:-5000}
lead_words=${WORKLOAD_LEAD_WORDS:-1000}

for tool in openroad yosys verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "IDLE FAIL $tool is not installed"
    exit 2
  fi
done
if [ ! -f "$database" ]; then
  echo "IDLE FAIL no $database"
  exit 2
fi

# Clock trees exist from 5_1_cts on, where the clocks are propagated
case $(basename "$database") in
  5_*|6_*) clock_tree=${IDLE_CLOCK_TREE:-1} ;;
  *) clock_tree=${IDLE_CLOCK_TREE:-0} ;;
esac

# Netlist
netlist=$work/netlist.v
if ! NETLIST_DATABASE=$database NETLIST_FILE=$netlist openroad -exit -no_init scripts/write_netlist.tcl \
    > "$work/write_netlist.log" 2>&1; then
  echo "IDLE FAIL no netlist from $database, see $work/write_netlist.log"
  exit 2
fi

# Cell models from Liberty, with the clock gates of tb/scan_shift_cells.v
if ! yosys -q -p "read_liberty -ignore_miss_func $libs/sg13g2_stdcell_slow_1p08V_125C.lib;
    read_liberty -ignore_miss_func $libs/sg13g2_io_slow_1p08V_3p0V_125C.lib;
    write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1; then
  echo "IDLE FAIL no cell models, see $work/cells.log"
  exit 2
fi

# Build
# The build takes about 20 minutes at 136,000 cells, so an unchanged netlist
# and testbench reuse the last one. Most nets of the netlist are named _N_,
# which Verilator leaves out of the trace without --trace-underscore.
sources="tb/idle_power_tb.sv tb/scan_shift_cells.v $work/cells.v $netlist
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
stamp=$(cat $sources | sha256sum | cut -d' ' -f1)
start=$(date +%s)
if [ -x "$work/obj/Vidle_power_tb" ] && [ "$(cat "$work/build.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "simulation model unchanged, not rebuilt"
else
  rm -f "$work/build.stamp"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      -j "$threads" --top-module idle_power_tb -Mdir "$work/obj" -CFLAGS -O0 \
      --trace --trace-underscore $sources > "$work/build.log" 2>&1; then
    echo "IDLE FAIL Verilator build, see $work/build.log"
    exit 2
  fi
  echo "$stamp" > "$work/build.stamp"
fi
built=$(date +%s)

# Both windows, side by side
rm -f "$work/idle.vcd" "$work/workload.vcd"
timeout 3600 "$work/obj/Vidle_power_tb" +scenario=idle +vcd="$work/idle.vcd" \
  +settle_ns=$settle_ns +window_ns=$idle_ns > "$work/idle_sim.log" 2>&1 &
idle_job=$!
timeout 3600 "$work/obj/Vidle_power_tb" +scenario=workload +case=tests/cases/workload/ \
  +vcd="$work/workload.vcd" +window_ns=$workload_ns +lead_words=$lead_words > "$work/workload_sim.log" 2>&1 &
workload_job=$!
idle_status=0
workload_status=0
wait $idle_job || idle_status=$?
wait $workload_job || workload_status=$?
simulated=$(date +%s)
echo "build $((built - start)) s, simulation $((simulated - built)) s"

for scenario in idle workload; do
  log=$work/${scenario}_sim.log
  grep -E '^IDLE (WINDOW|FAIL)' "$log" || true
  status=$idle_status
  [ $scenario = workload ] && status=$workload_status
  if [ $status -ne 0 ] || grep -q '^IDLE FAIL' "$log" || ! grep -q '^IDLE WINDOW' "$log"; then
    echo "IDLE FAIL the $scenario simulation failed, see $log"
    exit 1
  fi
  if [ ! -s "$work/$scenario.vcd" ]; then
    echo "IDLE FAIL the $scenario simulation wrote no $work/$scenario.vcd"
    exit 1
  fi
done

# Power of each window
power_jobs=
for scenario in idle workload; do
  IDLE_DATABASE=$database IDLE_ACTIVITY=$work/$scenario.vcd IDLE_SCOPE=idle_power_tb/dut \
    IDLE_REPORT=$work/$scenario.power IDLE_CLOCK_TREE=$clock_tree \
    timeout 3600 openroad -exit -no_init -threads 1 scripts/idle_power.tcl > "$work/${scenario}_power.log" 2>&1 &
  power_jobs="$power_jobs $!"
done
power_status=0
for job in $power_jobs; do
  wait $job || power_status=1
done
echo "power $(( $(date +%s) - simulated )) s"
if [ $power_status -ne 0 ]; then
  echo "IDLE FAIL OpenROAD power analysis, see $work/idle_power.log and $work/workload_power.log"
  exit 1
fi

# Verdict
python3 - "$work" "$ratio_limit" "$share_limit" <<'EOF'
import re
import sys

work, ratio_limit, share_limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
groups = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')
figures = {}
problems = []
for scenario in ('idle', 'workload'):
    try:
        report = open(f'{work}/{scenario}.power').read()
        vcd_log = open(f'{work}/{scenario}_power.log').read()
    except OSError as error:
        sys.exit(f'IDLE FAIL {error}')
    annotation = re.search(r'Annotated (\d+) pin activities', vcd_log)
    if not annotation or int(annotation.group(1)) == 0:
        problems.append(f'{scenario}: OpenROAD annotated no pin from the activity file')
    for clock in ('core_clk', 'link_clk'):
        if re.search(rf'clock {clock} (vcd period|pin .* has no vcd transitions)', vcd_log):
            problems.append(f'{scenario}: {clock} in the activity file does not match its SDC period')
    pins = re.search(r'^std_cell_pins (\d+) annotated (\d+) origins (.*)$', report, re.M)
    if not pins:
        sys.exit(f'IDLE FAIL no pin count in {work}/{scenario}.power')
    total_pins, annotated = int(pins.group(1)), int(pins.group(2))
    share = annotated / total_pins if total_pins else 0.0
    entry = {'share': share, 'pins': total_pins, 'annotated': annotated, 'origins': pins.group(3)}
    for corner in ('slow', 'typ'):
        line = re.search(rf'^power {corner} (.*)$', report, re.M)
        if not line:
            sys.exit(f'IDLE FAIL no {corner} power in {work}/{scenario}.power')
        fields = line.group(1).split()
        values = dict(zip(fields[0::2], map(float, fields[1::2])))
        if any(group not in values for group in groups + ('excluded_sum',)):
            sys.exit(f'IDLE FAIL unparsed power line in {work}/{scenario}.power')
        macro_pad = values['Macro'] + values['Pad']
        if abs(macro_pad - values['excluded_sum']) > 0.01 * macro_pad + 1e-9:
            problems.append(f'{scenario}: Macro and Pad groups give {macro_pad:.4g} W, '
                            f'their instances {values["excluded_sum"]:.4g} W')
        values['std_cell'] = values['Sequential'] + values['Combinational'] + values['Clock']
        entry[corner] = values
    figures[scenario] = entry

for scenario, entry in figures.items():
    print(f'{scenario}: {entry["annotated"]} of {entry["pins"]} standard-cell pins annotated '
          f'({100 * entry["share"]:.2f}%), origins {entry["origins"]}')
    if entry['share'] < share_limit:
        problems.append(f'{scenario}: only {100 * entry["share"]:.2f}% of standard-cell pins annotated, '
                        f'below {100 * share_limit:.0f}%')
for corner, label in (('slow', 'slow_1p08V_125C'), ('typ', 'typ_1p20V_25C')):
    print(f'{label} (mW)      sequential  combinational    clock   std cells    macros      pads')
    for scenario in ('idle', 'workload'):
        values = figures[scenario][corner]
        print(f'  {scenario:<18}{1e3 * values["Sequential"]:10.3f}{1e3 * values["Combinational"]:15.3f}'
              f'{1e3 * values["Clock"]:9.3f}{1e3 * values["std_cell"]:12.3f}{1e3 * values["Macro"]:10.3f}'
              f'{1e3 * values["Pad"]:10.3f}')

for problem in problems:
    print(f'IDLE FAIL {problem}')
if problems:
    sys.exit(1)

typical = figures['idle']['typ']['std_cell'] / figures['workload']['typ']['std_cell']
ratio = figures['idle']['slow']['std_cell'] / figures['workload']['slow']['std_cell']
print(f'typical corner ratio {typical:.4f}')
verdict = 'PASS' if ratio <= ratio_limit else 'MISS'
print(f'IDLE {verdict} ratio {ratio:.4f} at the slow corner '
      f'({1e3 * figures["idle"]["slow"]["std_cell"]:.3f} mW idle, '
      f'{1e3 * figures["workload"]["slow"]["std_cell"]:.3f} mW workload, limit {ratio_limit})')
sys.exit(0 if verdict == 'PASS' else 1)
EOF
