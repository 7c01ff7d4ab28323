# Hayle-MDET

Hayle-MDET is the receive detector die of a two-chip G.hn MIMO powerline
chipset, in IHP SG13G2 with a 115 MHz core clock, twelve single-port SRAMs and
a ring of 92 pads. The baseband die sends both receive ports of every carrier
over a 24-bit source-synchronous link. The die detects the two spatial streams
with a list detector (sorted-QR order, K = 2 candidates of the first stream,
per-bit counter-hypotheses for the second), turns the list into 4-bit max-log
LLRs and returns them over a 32-bit link. Around the detector it tracks the
noise of every carrier and stream, combines copies in the robust modes and
estimates a tone map that the host reads over SPI.

<img src="runs/units.png" width="420" alt="mdet_chip placement, cells coloured by unit">

The picture is the placed database of the K = 2 build (`runs/closure_k2.rst`,
`make flow-unit-image`): the channel store's eight SRAMs in the two west
columns of the north and south macro rows, the noise tracker's two in the
north-east, the tone map and copy combiner in the south-east, and between
them the data path from the input link and rotation (west) through candidate
selection and the detector lanes to the LLR unit, the copy combiner and the
output link at the east pads. `runs/final_k2.png` is the picture of the K = 2
final database (`runs/closure_k2.rst`), `runs/final.png` that of the
earlier K = 4 build.

## Status

The design is not signed off. The K = 2 build was rebuilt from an empty build folder on 22 December (from commit 9765958, synthesis to detailed route as before) and taken through the ECO steps of commit 0d0108f and the third step's rewrite (this commit) to a final database, `build/flow/6_final.odb`, whose routers ended with no violation and no antenna net. Sign-off on that database (`signoff run signoff/mdet_chip.toml --only slack,electrical,clocks,antenna,parasitics,corners,placement,structure,macros,grid -j 10 --out build/signoff/final_k2`, started 22:32 on 22 December) passed structure, placement, grid, macros, corners, electrical, clocks and antenna, and failed slack by 31 ps on one endpoint and parasitics on two core_clk trunk nets (`runs/closure_k2.rst`, "Second rebuild"). The full run with routing, drc and lvs was not made on it.

Closed in this state of the repository:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (`doc/design_review.rst`, R1 to R22 and S1 to S6), at K = 2, with integration notes for chip integration (pad table, link timing, resets per domain, test access and run times, hand-off views). The documented BIST wait is 1,000 TCK cycles (50 us), 12% over the run.
- The bit-accurate model, the twelve bench cases it writes (regenerated at K = 2) and the self-checking chip testbench, which samples output words on tx_clk's rising edge and checks that they change 1.0 to 5.5 ns after it. Sign-off's lock, design, bench, coverage and mutants pass (30 of 30 over all modules, 18 of 20 in control logic); the two control survivors are shown equivalent to the design under their units' specified surroundings by proof (`tests/formal/mutant_equiv.sh`).
- The whole RTL at full size, K = 2: 101,088 cells without buffers and ties, 12,262 registers, against 200,000 planned; size passes. rtl passes: every register pairs with the RTL by name (486 of 40,385 compare points rest on 20,000 random cycles rather than proof).
- The ECO's route now gives each new net its guides (the 52 Metal5 shorts of the last landing came from new nets with none), and its chain removal finds the rebuffer chains under the kept hierarchy (549 cells; one chain of 16 had put -0.52 ns on the worst path).
- On the final database (`build/signoff/final_k2`): structure, placement, grid, macros, corners, electrical (37 of 37), clocks (32 of 32) and antenna pass; hold +0.027 ns. Our own checks on it: `make bist-sim` passed (all twelve macros, done 45.0 us after Update-IR), `make scan-sim` passed (48,556 shifts through the chain of 12,123 flops, one capture per load), `make check-floorplan` passed, `make check-layout` with sign-off's slow SPEF of it passed the decap (61.9% of free row space), spare-cell (2,436 cells in 203 groups, 1.93%, worst 211.5 um), utilization (58.1%) and core_clk insertion (3.426 ns) targets, `make idle-power` passed (8.11%), `make reset-check` passed on the RTL and the final netlist, and `make flow-gds` streamed it with fill, whose density check passed on every layer.
- On the K = 2 detailed route before its ECO (`build/signoff/route_k2` and `route_k2_more`, the route that the rebuild reproduced): equiv, crossings, power, ir, gatesim and rtl passed (`runs/closure_k2.rst`).
- CI (`make test`) passes: 9 min 44 s on commit c7e44cf from a clean clone with an empty HOME (22 December), 9 min 51 s on commit 996132b.

Open, and why (each failing check has a row in `signoff/pending`):

- Setup misses by 0.031 ns on one endpoint in func and bist at the slow corner (`u_cand_select/stage_valid[0]` to `z_s1[25]`): a `sg13g2_o21ai_1`, the kit's only size, drives a 76 fF wire (0.94 ns). Sizing on the extraction could not reach it; a buffer at its driver can, in a further ECO round. The ECO's own estimate read 0.39 ns better than its route's extraction, which is why each step left a residue.
- Parasitics: sign-off's extraction finds `core_clk_trunk_1_net` and `core_clk_trunk_2_net` open or partial on the final database, although the third step's route checked every net connected. The second step's first route attempt had left them in pieces without changing them (DRT-0206); the likely cause is the router reading back the trunk's double-width wires differently from how it drew them. Not traced.
- Not run on the final database: routing (9,747 s on the earlier build), drc, lvs, power, ir, gatesim, rtl and the function checks, and the hand-off views. `top_layer`'s 74 port nets are a `tool:` row: the shapes above Metal5 are the pad cells' and bond pads' pins, with no routed wire.
- The model's R2 check (`make model-check`) fails at K = 2: 48 of 4,200 clipped bits are wrong against 21 allowed, and 48 full-scale LLRs have the wrong sign against 9.6. The review's R2 fix held at K = 4; K = 2 is the plan's size rule. At K = 2, 86.7% of the workload's first-stream bits are clipped, against 65.7% at K = 4 (`doc/plan.rst`).
- core_clk insertion is 3.426 ns on the final database (3.490 ns on the detailed route), within 3.5 ns but not the 3.3 ns aimed at; a trial that buffered the long wires from the root gates to their subtrees (`repair_clock_nets`) made it 1 ns worse (`runs/closure_k2.rst`).
- Release 1.0, the hand-off views from a signed-off database and its figures wait on SIGNOFF PASS.

## RTL freeze

The RTL was frozen at commit 5c23968 (the RTL of f73cc9d). Three changes came after it, together in commit 2fd78fe, each with its reason: K = 2, which the size rule gives (`doc/plan.rst`, R21); the falling-edge launch of the output link's port registers, for the hold miss of `runs/output_link.rst`; and synthesis settings that keep register names, for the rtl check's pairing.

## Targets against results

Slack, hold, decap and spare figures come from the final database named under Status; the other layout figures from the sign-off runs on the K = 2 detailed route (`runs/closure_k2.rst`) (sign-off's own extraction, each corner alone, 5% derates, uncertainty and propagated clocks), bench figures from sign-off's bench check in CI on commits c8ccb9e and 6636cfe. A row that names the earlier build gives its last figure, which this build has not measured yet.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk in func and bist, slow corner | 8.695 ns, WNS >= 0 | -0.031 ns on 1 endpoint on the final database (missed) | `signoff run`, slack (`build/signoff/final_k2`, commit of this README) |
| tck in scan shift and capture | 50 ns | met, setup and hold | `signoff run`, slack |
| Hold, every mode and corner | >= 0 with 0.05 ns uncertainty | +0.027 ns on the final database, every mode and corner | `signoff run`, slack (`build/signoff/final_k2`) |
| Output link at the pins | words change 1.0 to 5.5 ns after tx_clk rises | 3.9 ns (slow), 3.2 ns (fast), flow's one-corner sessions on the repaired tree | `runs/output_link.rst` |
| Latency, carrier in to first LLR out | at most 40 core cycles | 36 cycles | `signoff run`, bench |
| Throughput, full-band 256-QAM | at least 48,500 carriers/ms | 49,897 carriers/ms | `signoff run`, bench |
| Synthesized size | 200,000 cells planned, 1.5 times allowed | 101,088 cells without buffers and ties, K = 2 | `signoff run`, size |
| Die area | at most 11.45 mm2 | 10.81 mm2 (3,374 by 3,204 um) | floorplan stage; sign-off's goals check not run on this build |
| Static IR drop at 1.25x full-band power | 2% per rail | 1.21% on VDD, 1.14% on VSS (107 mW in the check), fed at the pads | `signoff run`, ir |
| Idle standard-cell power | at most 15% of the full-band load | 8.11% at the slow corner (11.174 of 137.790 mW), final database | `make idle-power` |
| core_clk insertion from its pad | at most 3.5 ns | 3.426 ns with sign-off's slow SPEF of the final database | `make check-layout` |
| Decap | at least half of free row space | 61.9% (final database) | `make check-layout` |
| Spare cells | about 2% of instances, each cell within 250 um of a group | 1.93%, worst 211.5 um (final database) | `make check-layout` |
| Fill, DRC and LVS | density windows, clean, no waiver | density passed on every layer of the final GDS; drc and lvs not run on this build (earlier build: drc and lvs without fault) | `make flow-gds`, `signoff run` |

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
| `make test` | The test command, run by CI (23 min 19 s on 15 cores in the last check, on commit 6636cfe from a clean clone with an empty HOME, beside a detailed route at 8 threads; 15 min 2 s on c8ccb9e beside a clock-tree run): sign-off's lock, design, bench, mutants and coverage checks, and beside them the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make function` | `signoff run signoff/mdet_chip.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every result from a clean checkout: the flow to GDS, the hand-off views, `signoff run` and our own checks; hours, outside CI |
| `make views` | Hand-off views of the final database in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlists with and without supply pins, SDC per mode (`doc/integration.rst`) |
| `make ci-flow` | Synthesis to global placement, constraint checks, floorplan check and `signoff run --early` |
| `make flow-place` / `make flow-timing` | Full placement and slack in every mode |
| `make flow-cts` / `flow-grt` / `flow-route` | Clock trees with setup and hold repair, test-mode hold in one-mode sessions and the output link in one-corner sessions; global route with slew, capacitance, hold and antenna repair and decap; detailed route |
| `make flow-route-timing` | Slack of the detailed route on the flow's extraction, one corner and mode a session |
| `make flow-eco` / `flow-final` / `flow-gds` | One ECO on the route's extracted parasitics (sizing, the odd buffer and diode, a route of the changed nets only), filler, GDS with the notch fill, seal ring and fill |
| `make flow-eco-fix` / `flow-eco-third` | Second ECO step on the ECO route's extraction (chains, buffers at drivers over a limit, sizing, diodes, route of what changed) and third step (far twins, diodes, sizing, nets with router markers); `flow-final` reads the third step's database |
| `make flow-route-final` | The detailed route with its fillers (`build/flow/5_3_final.odb`), for the decks without the ECO; `make flow-gds GDS_DATABASE=build/flow/5_3_final.odb` streams it |
| `make flow-unit-image` / `flow-image` | Placement picture with cells coloured by unit / plain layout picture |
| `make check-layout` / `scan-sim` / `bist-sim` / `reset-check` / `idle-power` | Our own checks; each has a `-case` target that must fail on its bad input (`bist-sim` and `scan-sim` passed on the final database of 22 December) |
| `make cases` / `make model-check` | Regenerate the bench vectors; the model's own checks (R2 fails at K = 2, see Open) |
| `make unit` | Unit benches of the RTL blocks |
