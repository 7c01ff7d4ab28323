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

The picture is the final database of the second ECO round (`runs/eco.rst`, commit b97bffa's flow): four rows of SRAMs along the north and south edges, the standard-cell core filled with logic, spare cells and decap between them, and the pad ring.

## Status

The design is not signed off. The flow has taken the frozen RTL through
clock trees, global and detailed routing and two ECO rounds to a GDS with
seal ring and fill that passes the kit's density deck. Each ECO round
repairs on the routed database and then routes the whole design again from
its guides, because the router misreads wires that it reads back
(`runs/eco.rst`). Figures below come from `signoff run` on the second
round's final database, in groups with `--only` (`runs/signoff.rst`),
unless a row says otherwise.

The machine restarted while the last sign-off groups were running on that
database, and its build folder was lost. The layout group (placement, grid,
power, ir, antenna, routing, macros), rtl, drc on the notch-filled GDS, lvs,
`make idle-power`, and sdc, exceptions and constrained on commit 92a1414
have no verdict on it; rows below that rest on an earlier database say so.
`make flow-final` then rebuilt the flow from an empty build folder through
the detailed route (2 h 43 min, of which the detailed route took 5,799 s at
14 threads and converged in five iterations) and the first ECO round
(7,886 s at 12 threads), `runs/rebuild.rst`. After that round's route the
flow's extraction reads -0.15 ns, TNS -2.29 ns and hold +0.06 ns in func,
against -0.82 ns on the lost database. The second round has not run on it. The rebuilt database cannot equal the lost one:
`crossings.sdc`, which every stage from global placement reads, lost a
bound in 92a1414 after the lost database's early stages had been run. Its
global route reads -1.87 ns in func at the slow corner, TNS -401 ns, and
the flow's extraction before the first ECO round -0.75 ns, TNS -37.3 ns.
Sign-off must therefore run in full on the rebuilt final database, which
needs the second round's 10,045 s as well.

Closed in this state of the repository:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (`doc/design_review.rst`, findings R1 to R22 and the second-review cases S1 to S6).
- The bit-accurate model and the twelve bench cases it writes.
- The whole RTL at full size, K = 4, and the self-checking chip testbench. Sign-off's lock, design, bench and coverage (100% of lines and of branches) pass, and CI runs them with the mutants (30 of 30 over all modules, 18 of 20 in control logic).
- RTL freeze (below).
- Flow stages from synthesis to the hand-off views (`flow/`), with two ECO stages on the routed database. The second round's route from the guides converged to no violation in eight iterations.
- The GDS stage (`make flow-gds`): stream-out, a fill of the routed metal's notches (`flow/gds/notch.py`), seal ring and fill. The density deck passes on every layer (Metal2 40.9%, no window marker).
- Sign-off on the second round's database: gatesim (final netlist), equiv, structure, crossings, corners, parasitics and sdc pass. On the first round's database placement, grid and power passed; ir passed on the route before the ECOs, with the same power grid.
- tck port skew (every mode), core_clk insertion from its pad, and the two scan inputs that crossed clocks without a bound, all fixed by the second round.
- Our own checks, each seen to fail on its bad input in `tests/cases/`, on the second round's database: scan shift through the TAP (53,184 shifts through the chain of 13,280 flops, exactly one capture edge per load), no control output unknown after reset on the final netlist, core_clk insertion 3.475 ns (at most 3.5 ns), decap 91.5% of free row space, 2,976 spare cells in 248 groups (2.02% of logic instances, worst cell 186.8 um from a group), utilization 58.0%. Idle standard-cell power on the first round's database: 6.97% of the full-band workload's (11.50 of 164.95 mW, slow corner).

Open, and why (each failing check has a row in `signoff/pending`):

- Setup: -0.42 ns in func and bist at the slow corner, 21 of 15,297 endpoints, TNS -2.99 ns (-0.82 ns and 38 endpoints after the first round, -0.80 ns and 168 before the ECOs). The worst path, `im_part_q_s4[0][8]` to `distance[0][46]` in `cand_select`, runs through two chains of `rebuffer` cells (12 and 19 `sg13g2_buf_1`, about 3.4 ns) that timing repair left; removing them needs another route.
- Scan hold: -0.003 ns on one scan input at the fast corner in scan_shift and scan_capture (`host_read_data[21]` to the tone-map store's `bist_read_data[7]` SCD), left by the second round's route.
- Output link hold: -1.68 ns (slow), -1.63 ns (typical), -1.55 ns (fast) on the 34 tx ports. The data leaves before the forwarded tx_clk, and delay cells cannot close it (`runs/output_link.rst`). The fix is a falling-edge launch of the port registers, the first RTL change after freeze.
- Electrical: 33 pins over the slew limit at the slow corner (up to 3.80 ns, most in `noise_track`), 38 over the capacitance limit (up to 435 fF), and one clock buffer at a fanout of 9, which the second round's clock-net split raised from 8. The repair of slew on extracted parasitics inserted 4 buffers for 103 violations; a driver-side buffer by script needs another route.
- Clocks: one register clock pin (`u_chan_store/u_bank2_b`) at 205 ps of slew at the typical corner against 150 ps.
- Antennas: sign-off's check did not end on the second round's database. The flow's `check_antennas` found 24 nets after its route; sign-off found 33 (ratio up to 420) on the first round's.
- drc: not ended on the notch-filled GDS. On the first round's GDS without the notch fill, M2.b broke at 13 places (notches 5 to 20 nm wide where a routed wire lies 5 nm off its via's centre); `flow/gds/notch.py` found and filled exactly those 13 there, and 4 on the second round's GDS. The extra rules are left out (`[decks] extra_rules = false`), as a release run does above 10,000 cells.
- lvs: passes on the rebuilt route before the ECOs (469,685 instances, 165,701 nets and 78 ports compared, no open or short, `runs/rebuild.rst`), and has not run on a final database. routing and macros have no verdict on any database yet: on the rebuilt route, routing was stopped after its first tile, which showed 55 markers (mostly Metal2 spacing) that the router had not reported.
- exceptions and constrained: on b97bffa, exceptions failed on a bound in `crossings.sdc` that matched no path once the second round gated that scan input, and constrained only on its stale pending row. Commit 92a1414 removed both; they were not run again.
- Size: the synthesized netlist holds 121,830 cells without buffers and ties, against the ceiling of 96,000 (finding R21).
- rtl: on the first round's database, 89 of 13,470 registers differ from the RTL in sign-off's proof. Synthesis packed two register arrays of `llr_maxlog` (`first_value`, 8 x 4 bits, and `slot_pick_s3`, 16 x 5 bits) into two wide words each, so pairing by name is off, and `noise_track`'s `stage4_index` has no register of that name in the netlist. equiv and gatesim pass. Keeping those arrays as registers needs a new synthesis. The run on the second round's database did not end.
- The router misreads routed wires that it reads back (DRT-1010 on paths that end in a wire extension, and a million violations in its first iteration once those were cleared), so every ECO here costs a full detailed route of two to two and a half hours.
- Two control-logic mutants survive: a stage-valid bit in `noise_track`'s held-value load and the capture cycle of a host read in `copy_comb`. We found no input within the specification that lets either reach a port (`tb/README.rst`), but that is reasoning, not a proof. A third, `noise_track`'s stage-1 valid bit held at 1, is now caught by channel store reads during `snr_step`'s traffic.
- CI takes about 23 to 37 minutes against the 20 aimed for.

## RTL freeze

The RTL was frozen at commit 5c23968 (the RTL of f73cc9d; the bench and model
changed after it). A later RTL change needs a reason from a report, a review
finding or a failing test. The first such change is the falling-edge launch of
the output link's port registers, for the hold miss in `runs/output_link.rst`.

## Targets against results

Bench figures come from `signoff run` on this commit's RTL, which is the
frozen RTL. Layout figures come from the second ECO round's final database
(`runs/eco.rst`, `runs/signoff.rst`): sign-off's own extraction, slow,
typical and fast corners one at a time, 5% derates, uncertainty and
propagated clocks, unless the source says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk in func and bist, slow corner | 8.695 ns, WNS >= 0 at sign-off | -0.42 ns, 21 endpoints, TNS -2.99 ns | `signoff run`, slack |
| tck in scan shift and capture | 50 ns | setup met; hold -0.003 ns on one scan input at the fast corner | `signoff run`, slack |
| Hold, every mode and corner | >= 0 with 0.05 ns uncertainty | output link -1.68 ns (slow) to -1.55 ns (fast) on 34 tx ports; the scan input above; other register paths met in every mode | `signoff run`, slack |
| Latency, carrier in to first LLR out | at most 40 core cycles | 36 cycles | `signoff run`, bench |
| Throughput, full-band 256-QAM | at least 48,500 carriers/ms | 49,896 carriers/ms | `signoff run`, bench |
| Synthesized size | 64,000 cells planned, 96,000 allowed | 121,830 cells, K = 4 | `signoff run`, size |
| Static IR drop at 1.25x full-band power | 2% per rail (1.6% at the workload) | 1.41% on VDD, 1.25% on VSS at the workload's power, fed at the pads | `signoff run`, ir, on the route before the ECOs (same grid); not ended on the final database |
| Idle standard-cell power | at most 15% of the full-band load | 6.97% (11.50 of 164.95 mW) | `make idle-power`, first ECO round's database, slow corner; not run on the final one |
| core_clk insertion from its pad | at most 3.5 ns | 3.475 ns (2.356 ns shortest) | `make check-layout`, final database, sign-off's slow SPEF |
| Decap | at least half of free row space | 91.5% | `make check-layout`, final database |
| Spare cells | about 2% of instances, each cell within 250 um of a group | 2.02%, worst 186.8 um | `make check-layout`, final database |
| Fill | foundry density windows on every layer | met: Metal2 40.9%, Metal3 46.2%, Metal4 47.1%, Metal5 48.3%, no window marker | `make flow-gds`, kit density deck, final database |
| DRC and LVS | clean, no waiver | drc on the first round's GDS: M2.b at 13 notches, which the GDS stage now fills; not ended on the final GDS. lvs: clean on the rebuilt route before the ECOs; not run on a final database | `signoff run`, drc and lvs (`runs/signoff.rst`, `runs/rebuild.rst`) |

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
| `make test` | The test command, run by CI (26 minutes on 15 cores in the last check, on commit dc9caca from a clean clone with an empty HOME, beside a sign-off run at 3 threads, against the 20 aimed for): sign-off's lock, design, bench, mutants and coverage checks, and beside them the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make function` | `signoff run signoff/mdet_chip.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every result from a clean checkout: the flow to GDS, the hand-off views (`build/views/`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode), `signoff run` and our own checks; hours, outside CI |
| `make ci-flow` | Synthesis to global placement, constraint checks, floorplan check and `signoff run --early` |
| `make flow-place` / `make flow-timing` | Full placement and slack in every mode |
| `make flow-cts` / `flow-grt` / `flow-route` / `flow-eco` / `flow-final` / `flow-gds` | Clock trees and hold repair, global route, detailed route, two rounds of antenna, electrical, clock and timing ECO, each with a new detailed route from the guides (`runs/eco.rst`), filler, GDS with the notch fill |
| `make flow-route-final` | The detailed route before the ECO rounds with its fillers (`build/flow/5_3_final.odb`), for the decks while the ECO rounds run; `make flow-gds GDS_DATABASE=build/flow/5_3_final.odb` streams it |
| `make check-layout` / `scan-sim` / `reset-check` / `idle-power` | Our own checks; each has a `-case` target that must fail on its bad input |
| `make cases` / `make model-check` | Regenerate the bench vectors; the model's own checks |
| `make unit` | Unit benches of the RTL blocks |
