#!/bin/bash
# Density check of a GDS with the kit's deck
#
# Usage: flow/gds/check_density.sh GDS RUN_DIR
# Leaves RUN_DIR/density.txt and fails on any density violation.
set -euo pipefail

gds=$1
run_dir=$2
threads=${GDS_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

rm -rf "$run_dir"
mkdir -p "$run_dir"

klayout -zz -r flow/gds/density_view.py -rd in_file="$gds" -rd out_file="$run_dir/density_view.gds" \
  > "$run_dir/density_view.log" 2>&1

# The deck's own exit code says only whether it found a violation, so the
# report is read whatever it returns.
status=0
PDK=ihp-sg13g2 KLAYOUT_PATH=$kit $PYTHON_EXE $kit/tech/drc/run_drc.py --path="$run_dir/density_view.gds" \
  --run_dir="$run_dir" --density_only --mp="$threads" --density_thr="$threads" \
  > "$run_dir/run_drc.log" 2>&1 || status=$?
echo "run_drc.py exit code $status" >> "$run_dir/run_drc.log"

python3 flow/gds/density_report.py "$run_dir" | tee "$run_dir/density.txt"
