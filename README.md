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

The picture is the final database of commit 42d6bea's route (`runs/signoff.rst`): four rows of SRAMs along the north and south edges, the standard-cell core filled with logic, spare cells and decap between them, and the pad ring.

## Status

The design is not signed off. The flow has taken the frozen RTL through
clock trees, global and detailed routing to a GDS with seal ring and fill,
and `signoff run` has run in all four modes on that database. The ECO stage
did not finish (its detailed route stopped on DRT-1010, `runs/eco.rst`), so
the final database is the detailed route with filler, without the ECO's
antenna and timing repair. Figures below come from that run
(`runs/signoff.rst`) unless a row says otherwise.

Closed in this state of the repository:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (`doc/design_review.rst`, findings R1 to R22 and the second-review cases S1 to S6).
- The bit-accurate model and the twelve bench cases it writes.
- The whole RTL at full size, K = 4, and the self-checking chip testbench. Sign-off's lock, design, bench and coverage (100% of lines and of branches) pass, and CI runs them with the mutants (30 of 30 over all modules, 17 of 20 in control logic).
- RTL freeze (below).
- Flow stages from synthesis to the hand-off views (`flow/`). The detailed route converged to no violation in six iterations (`runs/detail_route.rst`).
- The GDS stage (`make flow-gds`): stream-out, seal ring and fill in tiles. The filled GDS exists (`build/gds/6_final/filled.gds`), but the density check fails on it (below), so the stage does not copy it to `build/flow/6_final.gds`, and the hand-off views, which take that file, were not built.
- Sign-off on the final database: gatesim (all runs on files.synth and on the final netlist), equiv, structure, crossings, placement, grid, power, ir, corners, parasitics, sdc and exceptions pass.
- Our own checks on the final database, each seen to fail on its bad input in `tests/cases/`: idle standard-cell power 6.95% of the full-band workload's (11.45 of 164.67 mW, slow corner), scan shift through the TAP (53,184 shifts through the chain of 13,280 flops, exactly one capture edge per load), no control output unknown after reset on the final netlist, decap 91.6% of free row space, 2,976 spare cells in 248 groups (2.03% of logic instances, worst cell 186.8 um from a group), utilization 57.9%.

Open, and why (each has a row in `signoff/pending`):

- Setup: -0.80 ns in func and bist at the slow corner, 168 of 15,292 endpoints, TNS -20.5 ns. The worst paths run from the MBIST expected-data registers to the fail flags, and the MBIST pattern tree is still the chain that placement built. The ECO rebuilds it and reached -0.036 ns with the flow's extracted parasitics, but did not finish.
- Output link hold: -1.74 ns (slow), -1.67 ns (typical), -1.57 ns (fast) on the 34 tx ports. The data leaves before the forwarded tx_clk, and delay cells cannot close it (`runs/output_link.rst`). The fix is a falling-edge launch of the port registers, the first RTL change after freeze.
- Scan hold: -0.036 ns on 10 scan inputs at the fast corner in scan_shift and scan_capture.
- Clocks: 17 register clock pins in the channel store's bank2_b have a slew of 321 ps at the typical corner (limit 150 ps), and tck reaches 23 of the 90 port registers with a skew of 2.61 ns (limit 1.5 ns) in the scan modes.
- constrained: jtag_tdi reaches the scan chain's first scan input (tck to core_clk) without a bound in func and bist. A bound of one core period cannot hold a port that arrives 10 ns after tck, and the specification caps max_delay at 8.695 ns. The lockup latch's crossing now has a bound, not yet through sign-off.
- Antennas: 32 nets over the ratio after detailed route. The ECO repairs them with 52 diodes but did not finish.
- Electrical: 138 pins over the slew limit at the slow corner (the rx FIFO row clock gates' scan enables, up to 6.9 ns), 58 over the capacitance limit (up to 458 fF), and two clock root buffers with a fanout of 16.
- Fill: on the routed layout Metal2 reaches 31.8% against 35%, and the 800 um windows miss on Metal2 to Metal5 (65 markers). The tiled fill keeps 0.8 um from every wire and finds too little room between the signal wires. Activ, GatPoly, Metal1 and the top metals pass.
- core_clk insertion is 3.53 ns against 3.5 ns at the slow corner with extracted parasitics (`make check-layout` on the final database).
- Size: the synthesized netlist holds 121,830 cells without buffers and ties, against the ceiling of 96,000 (finding R21).
- rtl: 89 of 13,470 registers of the final netlist differ from the RTL in sign-off's proof, in the second slot of `llr_maxlog` (`first_value[1]`, `slot_pick_s3[1]`), and 6 RTL registers in `noise_track` have no partner. equiv (final against synthesized netlist) and gatesim on both netlists pass, so the difference lies between the RTL and synthesis. It has not been examined yet.
- Sign-off's routing, macros, drc and lvs checks on the final database had not finished when this state was committed. The routing check had already reported Metal2 spacing and width markers in one tile, which the router's own check had not found.
- The ECO stage: its detailed route stopped with DRT-1010 (non-orthogonal wires on 82 nets that it had not changed). The cause was not found (`runs/eco.rst`).
- Three control-logic mutants survive (two stage-valid bits in `noise_track` and a host-read capture in `copy_comb`). We believe none can change an output, but that is not proved.
- CI takes about 28 to 32 minutes against the 20 aimed for.

## RTL freeze

The RTL was frozen at commit 5c23968 (the RTL of f73cc9d; the bench and model
changed after it). A later RTL change needs a reason from a report, a review
finding or a failing test. The first such change is the falling-edge launch of
the output link's port registers, for the hold miss in `runs/output_link.rst`.

## Targets against results

Bench figures come from `signoff run` on this commit's RTL, which is the
frozen RTL. Layout figures come from the final database of the route run
(`runs/detail_route.rst`, `runs/signoff.rst`): sign-off's own extraction,
slow, typical and fast corners one at a time, 5% derates, uncertainty and
propagated clocks, unless the source says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk in func and bist, slow corner | 8.695 ns, WNS >= 0 at sign-off | -0.80 ns, 168 endpoints, TNS -20.5 ns | `signoff run`, slack |
| tck in scan shift and capture | 50 ns | setup met; hold -0.036 ns on 10 scan inputs (fast corner) | `signoff run`, slack |
| Hold, every mode and corner | >= 0 with 0.05 ns uncertainty | output link -1.74 ns (slow) to -1.57 ns (fast) on 34 tx ports; scan -0.036 ns; func and bist register paths met | `signoff run`, slack |
| Latency, carrier in to first LLR out | at most 40 core cycles | 36 cycles | `signoff run`, bench |
| Throughput, full-band 256-QAM | at least 48,500 carriers/ms | 49,896 carriers/ms | `signoff run`, bench |
| Synthesized size | 64,000 cells planned, 96,000 allowed | 121,830 cells, K = 4 | `signoff run`, size |
| Static IR drop at 1.25x full-band power | 2% per rail (1.6% at the workload) | 1.41% on VDD, 1.25% on VSS at the workload's power, fed at the pads | `signoff run`, ir |
| Idle standard-cell power | at most 15% of the full-band load | 6.95% (11.45 of 164.67 mW) | `make idle-power`, final database, slow corner |
| core_clk insertion from its pad | at most 3.5 ns | 3.53 ns (2.43 ns shortest), missed by 30 ps | `make check-layout`, final database, extracted |
| Decap | at least half of free row space | 91.6% | `make check-layout`, final database |
| Spare cells | about 2% of instances, each cell within 250 um of a group | 2.03%, worst 186.8 um | `make check-layout`, final database |
| Fill | foundry density windows on every layer | missed: Metal2 31.8% against 35%, 65 markers (M2.j, M2Fil.h to M5Fil.h); other layers pass | `make flow-gds`, kit density deck |
| DRC and LVS | clean, no waiver | not finished: drc and lvs were still running when this state was committed | `signoff run`, drc and lvs |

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
| `make test` | The test command, run by CI (28 minutes on 15 cores in the last check, which shared the machine with sign-off runs, against the 20 aimed for): sign-off's lock, design, bench, mutants and coverage checks, and beside them the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make function` | `signoff run signoff/mdet_chip.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every result from a clean checkout: the flow to GDS, the hand-off views (`build/views/`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode), `signoff run` and our own checks; hours, outside CI |
| `make ci-flow` | Synthesis to global placement, constraint checks, floorplan check and `signoff run --early` |
| `make flow-place` / `make flow-timing` | Full placement and slack in every mode |
| `make flow-cts` / `flow-grt` / `flow-route` / `flow-eco` / `flow-final` / `flow-gds` | Clock trees and hold repair, global route, detailed route, antenna and timing ECO, filler, GDS. `flow-final` takes the detailed route unless `FINAL_SOURCE=build/flow/5_4_eco.odb` is given, since the ECO does not finish (`runs/eco.rst`) |
| `make check-layout` / `scan-sim` / `reset-check` / `idle-power` | Our own checks; each has a `-case` target that must fail on its bad input |
| `make cases` / `make model-check` | Regenerate the bench vectors; the model's own checks |
| `make unit` | Unit benches of the RTL blocks |
