# Hayle-MDET

Hayle-MDET is the receive detector die of a two-chip G.hn MIMO powerline
chipset, in IHP SG13G2 with a 115 MHz core clock, twelve single-port SRAMs and
a ring of 92 pads. The baseband die sends both receive ports of every carrier
over a 24-bit source-synchronous link. The die detects the two spatial streams
with a list detector (sorted-QR order, K = 4 candidates of the first stream,
per-bit counter-hypotheses for the second), turns the list into 4-bit max-log
LLRs and returns them over a 32-bit link. Around the detector it tracks the
noise of every carrier and stream, combines copies in the robust modes and
estimates a tone map that the host reads over SPI.

<img src="runs/final.png" width="360" alt="Routed mdet_chip">

The picture is the final database (`runs/signoff.rst`): four rows of SRAMs along the north and south edges, the standard-cell core filled with logic, spare cells and decap between them, and the pad ring.

## Status

The design is not signed off. The flow takes the frozen RTL through clock
trees, global and detailed routing and two ECO rounds to a GDS with seal
ring and fill that passes the kit's density deck. Each ECO round repairs on
the routed database and then routes the whole design again from its guides,
because the router misreads wires that it reads back (`runs/eco.rst`).

Figures below come from one full `signoff run signoff/mdet_chip.toml -j 12
-D gds_file=build/gds/6_final/filled.gds --record` on the final database,
built from an empty build folder by the flow of commit b62069e (synthesis
to the first ECO round in `runs/rebuild.rst`, the second round in
`runs/eco.rst`), unless a row says otherwise. Its verdict is SIGNOFF FAIL:
21 checks pass, routing, drc and clocks fail (drc and clocks only on
pending rows of the earlier build, removed after the run), and size, rtl,
antenna, slack and electrical are open on their pending rows
(`runs/signoff.rst`). The largest fault that it found is in the
routing: both ECO rounds' detailed routes left Metal2 to Metal4 islands
under the minimum area (125,358 on Metal2 in the final GDS, none in the
route before the ECOs), which the router did not report and the kit's main
DRC deck does not check (`runs/routing_check.rst`). Sign-off's note gives
the cause: the ECO rounds wrote their database after extract_parasitics,
which drops the router's patch wires. `flow/eco2.tcl` now writes it before
(29ab9fe); the round and its route must run again before tape-out.

Closed in this state of the repository:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (`doc/design_review.rst`, findings R1 to R22 and the second-review cases S1 to S6).
- The bit-accurate model and the twelve bench cases it writes.
- The whole RTL at full size, K = 4, and the self-checking chip testbench. Sign-off's lock, design, bench and coverage (100% of lines and of branches) pass, and CI runs them with the mutants (30 of 30 over all modules, 18 of 20 in control logic).
- RTL freeze (below).
- Flow stages from synthesis to the hand-off views (`flow/`), with two ECO stages on the routed database, each ending with no violation that the router reports.
- The GDS stage (`make flow-gds`): stream-out, a fill of the routed metal's notches (`flow/gds/notch.py`, 7 on Metal2 in the final GDS), seal ring and fill. The density deck passes on every layer (Metal2 41.0%, no window marker).
- On the final database, sign-off's lock, design, bench, coverage, mutants, structure, equiv, gatesim, crossings, placement, grid, power, parasitics, macros, ir, corners, sdc, exceptions and constrained pass, and drc and lvs find no fault: drc's only failing item was the pending row of an earlier database, removed after the run, and lvs compared every instance, net and port with no open, short, port or device fault. drc runs the kit's main and density rules (extra rules left out above 10,000 cells, as a release run does); the main rules have no minimum-area rule.
- Clocks: every clock item passes in every mode and corner, tck port skew included; the check's one failing item was the pending row of an earlier database, removed after the run.
- Our own checks on the final database, each seen to fail on its bad input in `tests/cases/`: scan shift through the TAP (53,184 shifts through the chain of 13,280 flops, one capture edge per load at each of 2,450 probed flops), no control output unknown after reset on the RTL and on the final netlist, idle standard-cell power 6.92% of the full-band workload's at the slow corner (11.44 of 165.25 mW), decap 91.5% of free row space, 2,976 spare cells in 248 groups (2.02% of logic instances, worst cell 184.7 um from a group), utilization 58.1%, and every floorplan and scan target.

Open, and why (each failing check has a row in `signoff/pending`):

- Routing: Min Area markers, 25,153 on Metal2, 2,517 on Metal3 and 671 on Metal4, from the patch wires that the ECO rounds' extraction dropped (above). 20 Metal2 spacing markers at one notch that the GDS stage fills, and 74 port nets with TopMetal2 shapes where the pad ring joins pads to bond pads (`top_layer`, not analysed against the limit). A few Metal2 spacing markers of the same check follow its gcell grid, and the kit's deck found nothing at three of them on the route before the ECOs.
- Setup: -0.11 ns in func and bist at the slow corner, 9 of 15,296 endpoints, TNS -0.48 ns (the lost database of the earlier run read -0.42 ns, 21 endpoints). The worst path runs from `entry_s3[0][0]` to `e2_s4[1]` in `lanes[0]`, through two `sg13g2_buf_1` fanout buffers at 124 and 57 fF. The round's repair had read +0.13 ns on extraction before its route.
- Scan hold: -0.026 ns on one scan input at the fast corner in scan_shift and scan_capture (`issue_carrier[0]` to `cand_select`'s `r11_pipe[1][6]` SCD), left by the second round's route, which the round's own hold repair had read met with 0.06 ns of margin.
- Output link hold: -1.71 ns (slow), -1.67 ns (typical), -1.59 ns (fast) on the 34 tx ports. The data leaves before the forwarded tx_clk, and delay cells cannot close it (`runs/output_link.rst`). The fix is a falling-edge launch of the port registers, the first RTL change after freeze, not made.
- Electrical: 8 pins over the slew limit at the slow corner (up to 4.08 ns, `u_mbist`'s `_1401_`/`_1402_`), 9 over the capacitance limit (up to 411 fF, `noise_track`), after both rounds' slew and capacitance repairs; the nets that the detailed route made longer than their guides keep them.
- Antennas: 27 nets (ratio up to 707 on `bist_address[2]`, Metal4). The diodes and jumpers go in on the global route with a 50% ratio margin, and the detailed route from the guides makes other wires.
- rtl: 89 of 13,470 registers differ from the RTL in sign-off's proof. Synthesis packed two register arrays of `llr_maxlog` (`first_value`, 8 x 4 bits, and `slot_pick_s3`, 16 x 5 bits) into two wide words each, so pairing by name is off, and `noise_track`'s `stage4_index` has no register of that name in the netlist. equiv and gatesim pass. Keeping those arrays as registers needs a new synthesis.
- core_clk insertion from its pad: 3.602 ns with sign-off's slow parasitics against 3.5 ns (`make check-layout`), 3.493 ns with the check's own extraction. The lost database read 3.475 ns; the longest branch ends at `noise_track`'s `line_a[107]`.
- Size: the synthesized netlist holds 121,830 cells without buffers and ties, against the ceiling of 96,000 (finding R21).
- The router misreads routed wires that it reads back (DRT-1010 on paths that end in a wire extension, and a million violations in its first iteration once those were cleared), so every ECO here costs a full detailed route of about two hours.
- Two control-logic mutants survive: a stage-valid bit in `noise_track`'s held-value load and the capture cycle of a host read in `copy_comb`. We found no input within the specification that lets either reach a port (`tb/README.rst`), but that is reasoning, not a proof.
- check_floorplan's new reading of signal layers from a routed database's wires has no bad-input case of its own (its spare-flop count has one, `make check-floorplan-spare-case`, run on the final database).
- CI takes about 21 to 23 minutes against the 20 aimed for.

## RTL freeze

The RTL was frozen at commit 5c23968 (the RTL of f73cc9d; the bench and model
changed after it). A later RTL change needs a reason from a report, a review
finding or a failing test. The first such change is the falling-edge launch of
the output link's port registers, for the hold miss in `runs/output_link.rst`.

## Targets against results

Bench figures come from `signoff run` on this commit's RTL, which is the
frozen RTL. Layout figures come from the full `signoff run` on the final
database (`runs/signoff.rst`): sign-off's own extraction, slow, typical and
fast corners one at a time, 5% derates, uncertainty and propagated clocks,
unless the source says otherwise. Our own checks ran on the same database
(`runs/signoff.rst`, "Our own checks").

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk in func and bist, slow corner | 8.695 ns, WNS >= 0 at sign-off | -0.11 ns, 9 endpoints, TNS -0.48 ns | `signoff run`, slack |
| tck in scan shift and capture | 50 ns | setup met; hold -0.026 ns on one scan input at the fast corner | `signoff run`, slack |
| Hold, every mode and corner | >= 0 with 0.05 ns uncertainty | output link -1.71 ns (slow) to -1.59 ns (fast) on 34 tx ports; the scan input above; other register paths met in every mode | `signoff run`, slack |
| Latency, carrier in to first LLR out | at most 40 core cycles | 36 cycles | `signoff run`, bench |
| Throughput, full-band 256-QAM | at least 48,500 carriers/ms | 49,896 carriers/ms | `signoff run`, bench |
| Synthesized size | 64,000 cells planned, 96,000 allowed | 121,830 cells, K = 4 | `signoff run`, size |
| Static IR drop at 1.25x full-band power | 2% per rail (1.6% at the workload) | 1.43% on VDD, 1.25% on VSS at the workload's power, fed at the pads | `signoff run`, ir |
| Idle standard-cell power | at most 15% of the full-band load | 6.92% (11.44 of 165.25 mW, slow corner) | `make idle-power` |
| core_clk insertion from its pad | at most 3.5 ns | 3.602 ns with sign-off's slow SPEF (missed); 3.493 ns with the check's own extraction | `make check-layout` |
| Decap | at least half of free row space | 91.5% | `make check-layout` |
| Spare cells | about 2% of instances, each cell within 250 um of a group | 2.02%, worst 184.7 um | `make check-layout` |
| Fill | foundry density windows on every layer | met: Metal2 41.0%, Metal3 46.1%, Metal4 47.3%, Metal5 48.3%, no window marker | `make flow-gds`, kit density deck |
| DRC and LVS | clean, no waiver | drc (main and density rules): no marker. lvs: no fault. Routing: Metal2 to Metal4 islands under the minimum area (125,358 on Metal2), which the main rules do not check (`runs/routing_check.rst`) | `signoff run`, drc, lvs, routing |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mdet_chip` holds the pads and `mdet_core` |
| `tb/` | Self-checking chip testbench (`tb/README.rst`) |
| `model/` | Bit-accurate reference model and the generator of `tests/cases/` |
| `tests/cases/` | Bench vectors written by the model, and bad inputs for the flow's own checks |
| `tests/unit/` | Unit benches of the RTL blocks |
| `flow/` | ORFS synthesis settings, constraints by mode, and our own Tcl stages |
| `scripts/` | The project's own checks (floorplan and scan targets) |
| `signoff/` | Sign-off configuration; `mdet_chip.limits.toml` is the specification's and is locked |
| `doc/` | Specification: plan, interface, integration notes, review table |
| `runs/` | Run table, run records and the layout picture |

## Tools

The project needs the tools of this machine: `signoff` (the sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs the Debian
packages that it uses.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI (21 min 18 s on 15 cores in the last check, on commit 9dc89c0 from a clean clone with an empty HOME, beside a sign-off run, against the 20 aimed for): sign-off's lock, design, bench, mutants and coverage checks, and beside them the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make function` | `signoff run signoff/mdet_chip.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every result from a clean checkout: the flow to GDS, the hand-off views (`build/views/`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode), `signoff run` and our own checks; hours, outside CI |
| `make ci-flow` | Synthesis to global placement, constraint checks, floorplan check and `signoff run --early` |
| `make flow-place` / `make flow-timing` | Full placement and slack in every mode |
| `make flow-cts` / `flow-grt` / `flow-route` / `flow-eco` / `flow-final` / `flow-gds` | Clock trees and hold repair, global route, detailed route, two rounds of antenna, electrical, clock and timing ECO, each with a new detailed route from the guides (`runs/eco.rst`), filler, GDS with the notch fill |
| `make flow-route-final` | The detailed route before the ECO rounds with its fillers (`build/flow/5_3_final.odb`), for the decks while the ECO rounds run; `make flow-gds GDS_DATABASE=build/flow/5_3_final.odb` streams it |
| `make check-layout` / `scan-sim` / `reset-check` / `idle-power` | Our own checks; each has a `-case` target that must fail on its bad input |
| `make cases` / `make model-check` | Regenerate the bench vectors; the model's own checks |
| `make unit` | Unit benches of the RTL blocks |
