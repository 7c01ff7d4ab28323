#!/usr/bin/env bash
# Equivalence of surviving mutants against the design, from the project root:
# tests/formal/mutant_equiv.sh [OUT_DIR [MODULE ...]]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/formal}")
shift $(($# > 0 ? 1 : 0))
modules=${*:-"noise_track cand_select"}
formal=$root/tests/formal
rtl=$root/rtl
mkdir -p "$out"
status=0

# Copy of MODULE with one line changed, renamed MODULE_mutant. It stops unless the line holds FROM
make_mutant() {
    local module=$1 line=$2 from=$3 to=$4
    local target=$out/${module}_mutant.sv
    if [ "$(sed -n "${line}p" "$rtl/$module.sv" | grep -cF "$from")" != 1 ]; then
        echo "MUTANT NOT MADE: line $line of rtl/$module.sv does not hold '$from'"
        exit 2
    fi
    sed -e "${line}s/$(printf '%s' "$from" | sed 's/[][\.*^$&/]/\\&/g')/$(printf '%s' "$to" | sed 's/[\&/]/\\&/g')/" \
        -e "s/^module $module (/module ${module}_mutant (/" \
        -e "s/^module $module #(/module ${module}_mutant #(/" "$rtl/$module.sv" > "$target"
    diff "$rtl/$module.sv" "$target" > "$out/${module}_mutant.diff"
}

# SymbiYosys builds the model, with every register starting at zero and the mutant's macros
# reading the same data as the design's. SPECIFIED=0 frees the unit's inputs and compares its
# ports, where a bounded search finds the difference. SPECIFIED=1 is proved without a bound,
# by SymbiYosys's abc pdr, or by ABC's dprove (register correspondence, then PDR) on the same
# model. dprove does not read assumptions, so only a harness without them may use it.
prove() {
    local module=$1 env=$2 specified=$3 multiclock=$4 depth=$5 prover=$6
    shift 6
    local job=$out/${module}_$([ "$specified" = 1 ] && echo specified || echo ports)
    local clocks="" ties="" mode="mode prove" engine="abc pdr"

    # The sampling registers that clk2fflogic adds start at zero too
    [ "$multiclock" = on ] && clocks=clk2fflogic
    for store in "$@"; do
        ties="$ties
connect -set u_mutant.$store.u_macro.read_value u_design.$store.u_macro.read_value"
    done

    if [ "$specified" = 0 ]; then
        mode="mode bmc
depth $depth"
        engine="smtbmc yices"
    elif [ "$prover" = dprove ]; then
        mode="mode bmc
depth 1"
        engine="abc bmc3"
    fi

    # Cells and registers of the two copies with the same inputs are merged before the clocks
    # are expanded. Register arrays are mapped to flops first, because SymbiYosys would
    # otherwise give each copy's array its own arbitrary start.
    cat > "$job.sby" <<EOF
[options]
$mode
multiclock $multiclock

[engines]
$engine

[script]
read_verilog -formal -sv kit_cells.sv
read_slang --top $env -G SPECIFIED=$specified sram_512x64.sv clock_gate.sv $module.sv ${module}_mutant.sv $env.sv
prep -top $env
memory_map
flatten$ties
opt_clean
setundef -undriven -anyseq
opt -full
$clocks
setundef -zero -init

[files]
$formal/kit_cells.sv
$rtl/sram_512x64.sv
$rtl/clock_gate.sv
$rtl/$module.sv
$out/${module}_mutant.sv
$formal/$env.sv
EOF
    (cd "$out" && timeout 3600 sby -f "$job.sby" > "$job.log" 2>&1)
    if [ "$specified" = 1 ] && [ "$prover" = dprove ]; then
        if grep -q "assume" "$formal/$env.sv"; then
            echo "UNDECIDED ($env has assumptions, which dprove would drop)"
            return
        fi
        (cd "$out" && timeout 3600 yosys-abc -c "read $job/model/design_aiger.aig; print_stats; dprove -v -T 1500") > "$job.dprove.log" 2>&1
        if grep -q "Networks are equivalent" "$job.dprove.log"; then
            echo "DONE (PASS, dprove)"
        elif grep -qi "Networks are not equivalent" "$job.dprove.log"; then
            echo "DONE (FAIL, dprove)"
        else
            echo "UNDECIDED (dprove)"
        fi
        return
    fi
    grep -a -o "DONE (.*)" "$job.log" | tail -1
}

# With free inputs the unit's own ports see the change within DEPTH cycles (a depth of 0 skips
# that search). Inside the specified surroundings no output may change.
check() {
    local module=$1 env=$2 multiclock=$3 depth=$4 prover=$5
    shift 5
    local verdict
    if [ "$depth" -gt 0 ]; then
        verdict=$(prove "$module" "$env" 0 "$multiclock" "$depth" "$prover" "$@")
        echo "$module, free inputs, every port: ${verdict:-no verdict}"
        case $verdict in *FAIL*) ;; *) status=1 ;; esac
    fi
    verdict=$(prove "$module" "$env" 1 "$multiclock" 0 "$prover" "$@")
    echo "$module, specified surroundings: ${verdict:-no verdict}"
    case $verdict in *PASS*) ;; *) status=1 ;; esac
}

# noise_track: stage3_row_valid held at 1 in the load of the row 2 values (line 634). With free
# inputs the difference takes a reset and a carrier through both slot lines, some 40 steps once
# the gated clock is expanded. The bounded search had reached step 17 after three minutes, so
# only the specified surroundings are run.
if [[ " $modules " == *" noise_track "* ]]; then
    make_mutant noise_track 634 "if (stage3_row_valid && stage3_row_is_2) begin" \
        "if (1'b1 && stage3_row_is_2) begin"
    check noise_track noise_track_env on 0 dprove u_store0 u_store1
fi

# noise_track: host_start inverted in the logic of host_reading (line 848), so the flag follows
# host_write in every cycle but the start. It differs only if host_write changes during an
# access, which a free write flag shows within a few cycles and regs never does.
if [[ " $modules " == *" noise_track "* ]]; then
    make_mutant noise_track 848 "if (host_start) begin" \
        "host_reading <= host_start ? host_reading : !host_write; if (host_start) begin"
    sed -i '850s/host_reading <= !host_write;/host_reading <= host_reading;/' "$out/noise_track_mutant.sv"
    if [ "$(sed -n 850p "$out/noise_track_mutant.sv" | grep -c "host_reading <= host_reading;")" != 1 ]; then
        echo "MUTANT NOT MADE: line 850 of the noise_track mutant"
        exit 2
    fi
    diff "$rtl/noise_track.sv" "$out/noise_track_mutant.sv" > "$out/noise_track_mutant.diff"
    check noise_track noise_track_env on 12 dprove u_store0 u_store1
fi

# cand_select: bit 13 held at 1 in the no-point compare of the substitute picks (line 659). A
# pick is a window D1 (at most 32,768) or NO_POINT, so the mutant differs only at 16'hDFFF.
# No input reaches that even with free ports, so a bounded search there could only fail on
# the unit's own one-carrier-per-slot assertion. It is skipped (depth 0).
if [[ " $modules " == *" cand_select "* ]]; then
    make_mutant cand_select 659 "counter_valid[c] <= counter_pick[c] != NO_POINT;" \
        "counter_valid[c] <= (counter_pick[c] | 16'h2000) != NO_POINT;"
    check cand_select cand_select_env off 0 pdr
fi

exit $status
