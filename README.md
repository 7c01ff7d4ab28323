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

<img src="runs/global_route.png" width="360" alt="Globally routed mdet_chip">

The picture is the globally routed design of commit c10d59b (`runs/global_route.rst`): four rows of SRAMs along the north and south edges, the datapath, spare cells and decap between them, and the pad ring.

## Status

The design is not signed off. The RTL is frozen, and the flow has taken it
through clock trees, global routing, antenna repair and decap. Detailed
routing had not finished when this state was committed, so there is no routed
database, GDS or full sign-off run yet.

Closed in this state of the repository:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (`doc/design_review.rst`, findings R1 to R22 and the second-review cases S1 to S6).
- The bit-accurate model and the twelve bench cases it writes.
- The whole RTL at full size, K = 4, and the self-checking chip testbench. `make function` passes lock, design, bench, mutants (30 of 30 over all modules, 17 of 20 in control logic) and coverage (100% of lines and of branches), and CI runs it.
- RTL freeze (below).
- Flow stages from synthesis to the hand-off views: floorplan, power grid, global placement, scan stitching, placement, spare cells, clock trees, hold repair in each mode, global route with antenna diodes at the macros, antenna repair, decap, detailed route, timing ECO, filler and views (`flow/`).
- Our own layout checks on the globally routed database (`make check-layout`): decap 91.6% of free row space, 2,976 spare cells in 248 groups (2.03% of logic instances) with the worst cell 186.8 um from a group, utilization 57.9%.
- Our own netlist checks on the clock-tree database (`make scan-sim`, `make reset-check`, `make idle-power`): 53,184 shifts through the chain of 13,280 flops from the TAP with exactly one capture edge per load, no control output unknown after reset, and idle standard-cell power 6.9% of the full-band workload's (11.4 mW against 164.5 mW, slow corner). Each check fails on its bad input in `tests/cases/`.
- Sign-off's checks that need no routing, on the globally routed database: gatesim (all twelve runs on files.synth and on that netlist, from random and all-ones starts), structure and crossings pass. MBIST from the TAP on all twelve macros is the bench's `mbist` run, which gatesim runs on both netlists.

Open, and why:

- Detailed routing, the ECO, GDS with seal ring and fill, and `signoff run` in every mode have not run to the end. The next run starts from `build/flow/5_2_grt.odb` with `make flow-final flow-gds`.
- Setup: at global route, func misses by up to 1.87 ns (TNS -364 ns), mostly on the MBIST data pins of the SRAMs and the channel-store read paths, after the 4,016 antenna diodes at the macros. Repair at global route did not finish its first pass in 15 minutes, so it moved to the ECO stage on the routed database (`runs/global_route.rst`).
- Output link hold: the data leaves 1.1 to 1.3 ns before the forwarded tx_clk instead of 1.0 ns after it, at both corners, and delay cells cannot close it (`runs/output_link.rst`). The fix is a falling-edge launch of the 34 port registers, the first RTL change after freeze.
- core_clk insertion is 4.23 ns against 3.5 ns at the slow corner (`runs/clock_tree.rst`). The longest branches run through the slot gates below the root gates, which the plan did not have.
- Size: the synthesized netlist holds 121,830 cells without buffers and ties, against the ceiling of 96,000 (finding R21).
- Three control-logic mutants survive (two stage-valid bits in `noise_track` and a host-read capture in `copy_comb`). We believe none can change an output, but that is not proved.
- The GDS stage (`flow/gds.mk`: stream-out, seal ring, fill in tiles, density with the kit's deck) has only run on the placed database, where the density check still finds 3 markers (AFil.g2, GFil.g). It has not run on a routed layout.
- equiv: with the scan enables held at 0, 1 of 13,390 registers differs on the globally routed netlist, the TAP's tdo, whose SCAN input becomes the chain's end only at layout.

## RTL freeze

The RTL was frozen at commit 5c23968 (the RTL of f73cc9d; the bench and model
changed after it). A later RTL change needs a reason from a report, a review
finding or a failing test. The first such change is the falling-edge launch of
the output link's port registers, for the hold miss in `runs/output_link.rst`.

## Targets against results

Bench figures come from `make function` on commit 5c23968. Layout figures come
from the run of commit c10d59b (`runs/global_route.rst`; its clock-tree stage
ran before the root buffers' nets got names of their own): slow corner, 5%
derates, uncertainty, propagated clocks, placement or global-route parasitics
from the flow, not sign-off's extraction. "Not run" means no figure exists yet.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk in func and bist, slow corner | 8.695 ns, WNS >= 0 at sign-off | func -1.87 ns at global route, before the ECO | flow, global route |
| tck in scan shift | 50 ns | +6.38 ns after scan hold repair (all modes' clocks) | flow, clock tree |
| Latency, carrier in to first LLR out | at most 40 core cycles | 36 to 37 cycles | bench |
| Throughput, full-band 256-QAM | at least 48,500 carriers/ms | 49,896 carriers/ms | bench run `workload` |
| Synthesized size | 64,000 cells planned, 96,000 allowed | 121,830 cells, K = 4 | `signoff run --only size` |
| Static IR drop at 1.25x full-band power | 2% per rail (1.6% at the workload) | not run | |
| Idle standard-cell power | at most 15% of the full-band load | 6.9% (11.4 of 164.5 mW) | `make idle-power`, clock-tree database, slow corner |
| core_clk insertion from its pad | at most 3.5 ns | 4.23 ns (2.90 ns shortest), missed | `make check-layout`, clock-tree database |
| Decap | at least half of free row space | 91.6% | `make check-layout`, global route |
| Spare cells | about 2% of instances, each cell within 250 um of a group | 2.03%, worst 186.8 um | `make check-layout`, global route |
| Fill | foundry density windows on every layer | not run on a routed layout; 3 density markers on the placed one | `make flow-gds` |
| Hold, slow and fast corners | 0.05 ns uncertainty | -0.11 ns at global route; output link -2.15 ns (fast corner alone) | flow |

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
| `make test` | The test command, run by CI (32 minutes on 15 cores in the last check, against the 20 aimed for): sign-off's lock, design, bench, mutants and coverage checks, and beside them the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make function` | `signoff run signoff/mdet_chip.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every result from a clean checkout: the flow to GDS, the hand-off views (`build/views/`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode), `signoff run` and our own checks; hours, outside CI |
| `make ci-flow` | Synthesis to global placement, constraint checks, floorplan check and `signoff run --early` |
| `make flow-place` / `make flow-timing` | Full placement and slack in every mode |
| `make flow-cts` / `flow-grt` / `flow-route` / `flow-final` / `flow-gds` | Clock trees and hold repair, global route, detailed route, ECO and fill, GDS |
| `make check-layout` / `scan-sim` / `reset-check` / `idle-power` | Our own checks; each has a `-case` target that must fail on its bad input |
| `make cases` / `make model-check` | Regenerate the bench vectors; the model's own checks |
| `make unit` | Unit benches of the RTL blocks |
