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

<img src="runs/placement.png" width="360" alt="Placed mdet_chip">

The picture is the placed design of commit aa9217b (`runs/timing_fixes.rst`): four rows of SRAMs along the north and south edges, the datapath between them, and the pad ring.

## Status

The RTL, its testbench, the constraints and the flow through placement are in
place. The design is not signed off: it has not been taken past placement, and
the figures below that need a routed layout are open.

Closed in this state of the repository:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (`doc/design_review.rst`, findings R1 to R22 and the second-review cases S1 to S6).
- The bit-accurate model and the twelve bench cases it writes.
- The whole RTL at full size, K = 4, and the self-checking chip testbench. `signoff run --only lock,design,bench,mutants` passes: all twelve runs, 30 of 30 mutants over all modules and 17 of 20 in control logic.
- Constraints for the four modes, the synthesis recipe, our floorplan, power grid, global placement, scan stitching and placement stages, and the early sign-off run (lock, constrained, sdc and exceptions pass).

Open, and why:

- Setup at placement: func and bist meet the placement target (WNS -0.188 ns against -0.43 ns) but not yet zero; the last paths lie in `cand_select`. Sign-off needs zero slack after routing, at both corners.
- Size: the synthesized netlist holds 121,490 cells without buffers and ties, against the specification's planned 64,000 (sign-off accepts 1.5 times that). K stays at 4, since a shorter list would still leave about twice the ceiling and the plan calls for a new size estimate instead (finding R21). IHP SG13G2 has no full-adder cell, so the exact arithmetic of the detector maps to many small gates.
- Everything after placement: clock trees, routing, ECO, GDS, fill, DRC, LVS, the full sign-off run, IR drop, idle power, insertion delay, decap and spare cells. None of these has been run, so the design is not signed off.
- The output link's budget against the forwarded tx_clk can only be judged with propagated clocks. With ideal clocks at placement the forwarded clock carries no pad delay yet, and the worst output pin reads -0.12 ns.
- Scan: one chain of 13,261 flops is stitched through the TAP with one lockup latch (`flow/scan.tcl`). `make scan-sim` (shift through the chain from the TAP) and `make reset-check` (four-state reset check in Icarus) passed on the database and netlist of an earlier run, not yet on this one. The capture count of R5 and S3 is checked only in a unit bench so far.
- Three control-logic mutants survive (two stage-valid bits in `noise_track` and a host-read capture in `copy_comb`); we believe none can change an output, but that is not proved.
- Coverage is not yet in CI (it passed once on an earlier RTL); RTL freeze is not declared.

## Targets against results

Figures come from commit aa9217b. Bench figures are from `signoff run signoff/mdet_chip.toml --only lock,design,bench,mutants` in the CI run of commit 19462a4, whose RTL is that of aa9217b; placement figures from `make flow-place flow-timing` (run record `runs/timing_fixes.rst`), slow corner, 5% derates, uncertainty and ideal clocks. "Not run" means no figure exists yet.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk in func and bist, slow corner | 8.695 ns, WNS >= 0 at sign-off (>= -0.43 ns at placement) | func -0.188 ns, bist -0.188 ns at placement | placement run |
| tck in scan shift | 50 ns | +9.023 ns of slack at placement | placement run |
| Latency, carrier in to first LLR out | at most 40 core cycles | 36 to 37 cycles | bench, every run without copies |
| Throughput, full-band 256-QAM | at least 48,500 carriers/ms | 49,896 carriers/ms | bench run `workload` |
| Synthesized size | 64,000 cells planned | 121,490 cells, K = 4 | synthesis of the placement run |
| Static IR drop at 1.25x full-band power | 2% per rail (1.6% at the workload) | not run | |
| Idle standard-cell power | at most 15% of the full-band load | not run | |
| core_clk insertion from its pad | at most 3.5 ns | not run (no clock tree yet) | |
| Decap | at least half of free row space | not run | |
| Spare cells | about 2% of instances, each cell within 250 um of a group | not run | |
| Fill | foundry density windows on every layer | not run | |
| Hold, slow and fast corners | 0.05 ns uncertainty | not run | |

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
| `make test` | The test command, run by CI (about 23 minutes on 15 cores): sign-off's lock, design, bench and mutants checks, and beside them the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make function` | `signoff run signoff/mdet_chip.toml --only lock,design,bench,mutants` |
| `make ci-flow` | Synthesis to global placement, constraint checks, floorplan check and `signoff run --early` |
| `make flow-place` / `make flow-timing` | Full placement and slack in every mode |
| `make cases` / `make model-check` | Regenerate the bench vectors; the model's own checks |
| `make unit` | Unit benches of the RTL blocks |
