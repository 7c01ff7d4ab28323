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

The picture is the final database of the ECO run (`runs/eco.rst`, commit b36cbc3's flow): four rows of SRAMs along the north and south edges, the standard-cell core filled with logic, spare cells and decap between them, and the pad ring.

## Status

The design is not signed off. The flow has taken the frozen RTL through
clock trees, global and detailed routing and an ECO to a GDS with seal ring
and fill that passes the kit's density deck. The ECO repairs on the routed
database and then routes the whole design again from its guides, because
the router misreads wires that it reads back (`runs/eco.rst`). Figures below
come from `signoff run` on that final database, in groups with `--only`
(`runs/signoff.rst`), unless a row says otherwise. Sign-off's ir, routing,
macros, drc and lvs were still running on it when this state was committed.

Closed in this state of the repository:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (`doc/design_review.rst`, findings R1 to R22 and the second-review cases S1 to S6).
- The bit-accurate model and the twelve bench cases it writes.
- The whole RTL at full size, K = 4, and the self-checking chip testbench. Sign-off's lock, design, bench and coverage (100% of lines and of branches) pass, and CI runs them with the mutants (30 of 30 over all modules, 17 of 20 in control logic).
- RTL freeze (below).
- Flow stages from synthesis to the hand-off views (`flow/`), with the ECO stage on the routed database. Its route from the guides converged to no violation in eight iterations.
- The GDS stage (`make flow-gds`): stream-out, seal ring and fill. The Metal2 to Metal5 fill is now cut from the free area at the kit's fill spaces, and the density deck passes on every layer (Metal2 40.9%, no window marker). `make flow-views` then wrote the hand-off views of the final database to `build/views/`.
- Sign-off on the final database: gatesim (final netlist), equiv, structure, crossings, placement, grid, power, corners, parasitics, sdc and exceptions pass. ir passed on the previous route with the same power grid, and was still running on this one.
- Scan hold in scan_shift and scan_capture, and fanout, now pass.
- Our own checks on the final database, each seen to fail on its bad input in `tests/cases/`: idle standard-cell power 6.97% of the full-band workload's (11.50 of 164.95 mW, slow corner), scan shift through the TAP (53,184 shifts through the chain of 13,280 flops, exactly one capture edge per load), no control output unknown after reset on the final netlist, decap 91.5% of free row space, 2,976 spare cells in 248 groups (2.02% of logic instances, worst cell 186.8 um from a group), utilization 58.0%.

Open, and why (each has a row in `signoff/pending`):

- Setup: -0.82 ns in func and bist at the slow corner, 38 of 15,292 endpoints, TNS -4.04 ns (from -0.80 ns, 168 endpoints and -20.5 ns before the ECO). The worst path ends at MBIST's `bist_fail[5]`: one of its nets runs 1,331 um round a channel-store macro to a pin 352 um away. The ECO's repair counted it as mended before its route, and a buffer there needs another route from the guides (two hours here).
- Output link hold: -1.67 ns (slow), -1.63 ns (typical), -1.55 ns (fast) on the 34 tx ports. The data leaves before the forwarded tx_clk, and delay cells cannot close it (`runs/output_link.rst`). The fix is a falling-edge launch of the port registers, the first RTL change after freeze.
- Clocks: 9 register clock pins in the channel store have a slew of up to 170 ps at the typical corner (limit 150 ps, 321 ps before the ECO). tck port-register skew is 2.66 ns in the scan modes (14 of 90, from 23): the ECO delayed the TAP's branch of tck, but the tck reset synchronizer is on another branch and is now the early one. In func and bist the TAP's tdo register is now 1.58 ns from the mean (limit 1.5 ns).
- constrained: jtag_tdi reaches the scan chain's first scan input (tck to core_clk) without a bound in func and bist. A bound of one core period cannot hold a port that arrives 10 ns after tck, and the specification caps max_delay at 8.695 ns. The lockup latch's path into tx_frame's scan input is still reported without a bound: `crossings.sdc` bounds it, but the false path to every scan input in the func and bist SDCs overrides the bound, so that pin must leave the false path.
- Antennas: 33 nets over the ratio (up to 420). The ECO's diodes went in for the previous wires, and repairing the new ones needs another route.
- Electrical: 25 pins over the slew limit at the slow corner (up to 4.39 ns, 138 before the ECO) and 38 over the capacitance limit (up to 412 fF, from 58).
- core_clk insertion from its pad is 3.555 ns against 3.5 ns at the slow corner with extracted parasitics (3.53 ns before the ECO).
- Size: the synthesized netlist holds 121,830 cells without buffers and ties, against the ceiling of 96,000 (finding R21).
- rtl: 89 of 13,470 registers differ from the RTL in sign-off's proof. Synthesis packed two register arrays of `llr_maxlog` (`first_value`, 8 x 4 bits, and `slot_pick_s3`, 16 x 5 bits) into two wide words each, so pairing by name is off, and `noise_track`'s `stage4_index` has no register of that name in the netlist. equiv and gatesim pass. Keeping those arrays as registers needs a new synthesis.
- Sign-off's ir, drc, lvs, routing and macros checks had not finished on the final database when this state was committed. A deck run on the previous route was stopped to give the route the cores.
- The router misreads routed wires that it reads back (DRT-1010 on paths that end in a wire extension, and a million violations in its first iteration once those were cleared), so every ECO here costs a full detailed route.
- Three control-logic mutants survive (two stage-valid bits in `noise_track` and a host-read capture in `copy_comb`). We believe none can change an output, but that is not proved.
- CI takes about 27 to 37 minutes against the 20 aimed for.

## RTL freeze

The RTL was frozen at commit 5c23968 (the RTL of f73cc9d; the bench and model
changed after it). A later RTL change needs a reason from a report, a review
finding or a failing test. The first such change is the falling-edge launch of
the output link's port registers, for the hold miss in `runs/output_link.rst`.

## Targets against results

Bench figures come from `signoff run` on this commit's RTL, which is the
frozen RTL. Layout figures come from the final database of the ECO run
(`runs/eco.rst`, `runs/signoff.rst`): sign-off's own extraction,
slow, typical and fast corners one at a time, 5% derates, uncertainty and
propagated clocks, unless the source says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk in func and bist, slow corner | 8.695 ns, WNS >= 0 at sign-off | -0.82 ns, 38 endpoints, TNS -4.04 ns | `signoff run`, slack |
| tck in scan shift and capture | 50 ns | setup and hold met | `signoff run`, slack |
| Hold, every mode and corner | >= 0 with 0.05 ns uncertainty | output link -1.67 ns (slow) to -1.55 ns (fast) on 34 tx ports; register paths met in every mode | `signoff run`, slack |
| Latency, carrier in to first LLR out | at most 40 core cycles | 36 cycles | `signoff run`, bench |
| Throughput, full-band 256-QAM | at least 48,500 carriers/ms | 49,896 carriers/ms | `signoff run`, bench |
| Synthesized size | 64,000 cells planned, 96,000 allowed | 121,830 cells, K = 4 | `signoff run`, size |
| Static IR drop at 1.25x full-band power | 2% per rail (1.6% at the workload) | 1.41% on VDD, 1.25% on VSS at the workload's power, fed at the pads | `signoff run`, ir, on the route before the ECO |
| Idle standard-cell power | at most 15% of the full-band load | 6.97% (11.50 of 164.95 mW) | `make idle-power`, final database, slow corner |
| core_clk insertion from its pad | at most 3.5 ns | 3.555 ns (2.434 ns shortest), missed by 55 ps | `make check-layout`, final database, extracted |
| Decap | at least half of free row space | 91.5% | `make check-layout`, final database |
| Spare cells | about 2% of instances, each cell within 250 um of a group | 2.02%, worst 186.8 um | `make check-layout`, final database |
| Fill | foundry density windows on every layer | met: Metal2 40.9%, Metal3 46.0%, Metal4 47.3%, Metal5 48.4%, no window marker | `make flow-gds`, kit density deck |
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
| `make test` | The test command, run by CI (27 minutes on 15 cores in the last check, on commit 3c9ab2a beside sign-off runs, against the 20 aimed for): sign-off's lock, design, bench, mutants and coverage checks, and beside them the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make function` | `signoff run signoff/mdet_chip.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every result from a clean checkout: the flow to GDS, the hand-off views (`build/views/`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode), `signoff run` and our own checks; hours, outside CI |
| `make ci-flow` | Synthesis to global placement, constraint checks, floorplan check and `signoff run --early` |
| `make flow-place` / `make flow-timing` | Full placement and slack in every mode |
| `make flow-cts` / `flow-grt` / `flow-route` / `flow-eco` / `flow-final` / `flow-gds` | Clock trees and hold repair, global route, detailed route, antenna, electrical and timing ECO with a new detailed route from the guides (`runs/eco.rst`), filler, GDS |
| `make check-layout` / `scan-sim` / `reset-check` / `idle-power` | Our own checks; each has a `-case` target that must fail on its bad input |
| `make cases` / `make model-check` | Regenerate the bench vectors; the model's own checks |
| `make unit` | Unit benches of the RTL blocks |
