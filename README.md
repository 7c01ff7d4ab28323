# Hayle-MDET

Hayle-MDET is the receive detector die of a two-chip G.hn MIMO powerline
chipset, in IHP SG13G2 with a 115 MHz core clock, twelve single-port SRAMs and
a ring of 92 pads. The baseband die sends both receive ports of every carrier
over a 24-bit source-synchronous link. The die detects the two spatial streams
with a list detector (sorted-QR order, K = 2 candidates of the first stream,
per-bit counter-hypotheses for the second, and for a first-stream bit that
both lanes share the nearest window point with the other value), turns the list into 4-bit max-log
LLRs and returns them over a 32-bit link. Around the detector it tracks the
noise of every carrier and stream, combines copies in the robust modes and
estimates a tone map that the host reads over SPI.

<img src="runs/units.png" width="420" alt="mdet_chip final database, cells coloured by unit">

The picture is the final database of the K = 2 build (`make flow-unit-image
IMAGE_DATABASE=build/flow/6_final.odb`), with its standard cells coloured by
unit: the channel store's eight SRAMs in the two west columns of the north
and south macro rows, the noise tracker's two in the north-east, the tone
map and copy combiner in the south-east, and between them the data path
from the input link and rotation (west) through candidate selection and the
detector lanes to the LLR unit, the copy combiner and the output link at the
east pads. `runs/final_k2.png` beside it is the routed layout of the same
database, `runs/final.png` that of the earlier K = 4 build.

## Status

The current RTL (with the first-stream substitute of `runs/r2_counter_hypothesis.rst`) and the changed clock-tree stage went through `make signoff JOBS=13` from a clean clone of commit 6ca6957 on 23 December, resumed in the same folder at ffcc27d after two script faults in the fourth ECO step (`runs/current_rtl_run.rst`). It ended in SIGNOFF FAIL on three groups: setup misses by 0.329 ns at seven endpoints inside `cand_select` (func and bist, slow corner, TNS -1.516 ns), scan-mode hold by 0.020 ns at three scan hops (fast corner), and one antenna net (ratio 234.6 against 200) that the fourth step's route left. Crossings also failed, on the scan chain's last flop, which the placement moved; the configuration now names the new one, and `signoff run --only crossings` with it on the same database passed. Routing failed on the pending `top_layer` row and on two Metal2 shorts at the core_clk pad that were not traced, and the record group because `runs/signoff.csv` holds the release's figures. IR, DRC (0 markers), LVS and 19 other groups passed. Our own checks were still running when this state landed, so none of their figures is given for this run. The release's figures below remain the best that the project has signed; the targets table gives both runs.

The design is not signed off. `make signoff` from a clean checkout of commit f3ba312, with an empty build folder, ran the flow from synthesis through four ECO steps to the filled GDS, the hand-off views, `signoff run signoff/mdet_chip.toml -j 13` and our own checks in 4 h 25 min on 15 cores (23 December, `runs/release_run.rst`). Sign-off ended in SIGNOFF OPEN: 28 checks passed, drc (0 markers, 591 rules and density) and lvs (511,705 instances, 143,354 nets, 78 ports) among them, and the only item left is routing's `top_layer`, whose row in `signoff/pending` starts with 'tool:' (below). The lock check had nothing to compare in that folder, and passed on the same commit in the working checkout. Every own check passed in the same run. The rebuild repeated the earlier build of commit 8ad892b exactly (equal netlist, placement and clock-tree databases, route and ECO logs, GDS layout and views), and every sign-off figure equalled that of the full run on that build (bar one simulation's run time), which had written `runs/signoff.csv`. Release 1.0 is tagged `v1.0` on the commit that carries these figures, as a hand-off that is not signed off (`doc/release.rst`).

Closed in this state of the repository:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (`doc/design_review.rst`, R1 to R22 and S1 to S6), at K = 2, with integration notes for chip integration (pad table, link timing, resets per domain, test access and run times, power and IR, hand-off views) and the release notes (`doc/release.rst`).
- The bit-accurate model, the twelve bench cases it writes (regenerated at K = 2) and the self-checking chip testbench, which samples output words on tx_clk's rising edge and checks that they change 1.0 to 5.5 ns after it. Sign-off's bench, coverage and mutants pass on the current RTL (29 of 30 over all modules, 18 of 20 in control logic). All three survivors are shown equivalent to the design by proof without a bound (`make mutant-equiv`, `tests/formal/mutant_equiv.sh`, 2 min 16 s on 23 December): the data-path one, a compare with the no-point code that only a pick of 16'hDFFF could change, with every output of `cand_select` compared and no input rule needed; the two control ones under their units' specified surroundings (`tb/README.rst`).
- The whole RTL at full size, K = 2: 105,406 cells without buffers and ties and 12,838 registers in the current RTL's synthesis (101,088 and 12,262 in the release), against 200,000 planned.
- The model's R2 check (`make model-check`) passes at K = 2: 0 of 2,672 clipped first-stream bits wrong against 13.4 allowed, and no full-scale LLR with the wrong sign. Half of the workload's first-stream bits are still clipped, since three neighbouring Gray levels of a 256-QAM axis differ in only two bits.
- In release 1.0's run, timing on the final database at sign-off: setup +0.061 ns (func and bist, slow corner), hold +0.026 ns (scan shift and capture, fast corner), every mode and corner, on sign-off's own extraction with 5% derates and uncertainty. The last miss (-0.031 ns) went with a buffer at its `sg13g2_o21ai_1` driver in a fourth ECO step. The current run does not hold this (above).
- The two core_clk trunk nets that read open are whole: the router's writer drops the end point of a segment whose end style is "variable" and whose begin is not, which hits only non-default-rule nets that an incremental route touches. `flow/wire_dots.py` restores each missing segment after every incremental route and fails on a net left open (`runs/closure_k2.rst`, "Lone points in the trunk wires").
- Our own checks in the release run, on its final database and netlist: `make scan-sim` (48,556 shifts through the chain of 12,123 flops, one capture per load), `make bist-sim` (all twelve macros, done 45.0 us after Update-IR) and its stuck-bit case (fails on bank 0A as it must), `make reset-check` on the RTL and the final netlist, `make idle-power` (8.11%), `make check-floorplan`, `make check-layout` with sign-off's slow SPEF (decap 61.9%, spares 1.93% with the worst cell 211.5 um from a group, utilization 58.1%, core_clk insertion 3.497 ns), and the density check of `make flow-gds` on every layer of the filled GDS.
- The hand-off views (`make views`) from the final database, with timing models written without the board's driving cells and loads (`doc/integration.rst`).
- CI (`make test`) passes: 11 min 20 s on commit ffcc27d from a clean clone with an empty HOME, beside the full run (23 December); 8 min 52 s on commit c30e197, with the current RTL, from a clean clone with an empty HOME (23 December; bench 17 of 17, coverage and mutants passed); 9 min 18 s on 985ce07, the release.

Open, and why:

- Routing's `top_layer` item (`signoff/pending`, 'tool:'): it counts 74 signal port nets above Metal5. None of them has a routed wire; what lies on TopMetal2 is each port's pin at its bond pad, the pad pin of the kit's `sg13g2_IOPad` cell and the bond-pad cell's pin. A pad-ring die's ports are its bond pads, so the locked `top_layer = "Metal5"` cannot hold for them; every other routing item passed.
- The current run's misses, each with its cause in `runs/current_rtl_run.rst`: setup -0.329 ns on a 53-cell path in `cand_select` (`im_times_i_s4` to `distance`), whose capture register is clocked 0.335 ns before its launch register; the first ECO step's repair read it at +0.06 ns on the placement estimate of the nets that it changed, and the later steps only size. Scan hold -0.020 ns on a hop with no cell between two flops on different core_clk branches, since the ECO steps repair hold in func only. One antenna net after the fourth step's route, which places no diodes. The scan chain's last flop follows the placement, so the crossings configuration names it by hand. The first-stream substitute has not had an independent review beyond a reading of its pipeline, widths and loadings against the plan.
- core_clk insertion is 3.497 ns from the pad, 3 ps inside the 3.5 ns limit and not the 3.3 ns aimed at. The 3.426 ns read on the third ECO step's database came with two trunk nets open. Three attempts are recorded: buffering the root gates' long wires (`repair_clock_nets`, 1 ns worse), a twin of the latest branch buffer (7 ps worse) and the double-width rule on that branch's net (its leaves 15 ps better; the latest register is now on a neighbouring branch). Half a nanosecond goes on the wire from the noise tracker's gate to its subtree, and widening it would cost scan hold margin (`runs/closure_k2.rst`, `doc/plan.rst`).
- Timing was not closed before the detailed route as the closure plan asked. On the current RTL the clock-tree stage ends at -0.25 ns (runs of four or more rebuffer cells removed; removing every chain gave -0.53 ns), the detailed route at -0.14 ns on its extraction, and the global-route estimate still reads about 1.1 ns too pessimistic (about 0.8 fF a pin), so setup is not judged there. The router's writer bug (lone points on non-default-rule nets) is worked round by `flow/wire_dots.py`, not fixed; the router also reads those nets back at the default width, so its own spacing view of the trunk wires is narrower than drawn.
- The three surviving mutants are covered by equivalence proofs, not by bench tests; the timing views are of the func mode only; the I/O rails have no drop figure and the pads' power (45.3 mW) is not split by rail; the ECO stage scripts repeat their preamble (the `duplicates` tool lists it).

## RTL freeze

The RTL was frozen at commit 5c23968 (the RTL of f73cc9d). Three changes came after it, together in commit 2fd78fe, each with its reason: K = 2, which the size rule gives (`doc/plan.rst`, R21); the falling-edge launch of the output link's port registers, for the hold miss of `runs/output_link.rst`; and synthesis settings that keep register names, for the rtl check's pairing. A fourth came after release 1.0: the first-stream counter-hypothesis from the candidate window (`cand_select`, `cand_lane`, `mdet_core`, `llr_maxlog`), because the review's R2 fix failed the model's check at K = 2 (`runs/r2_counter_hypothesis.rst`, `doc/design_review.rst`).

## Targets against results

Every layout figure comes from the release run, `make signoff` on a clean checkout of commit f3ba312 (23 December, `runs/release_run.rst`): its final database `build/flow/6_final.odb` and the sign-off run on it (`signoff run signoff/mdet_chip.toml -j 13`, `build/signoff/mdet_chip`), with sign-off's own extraction, each corner alone, 5% derates, uncertainty and propagated clocks. Our own checks ran in the same `make signoff` on the same database. Bench figures are sign-off's bench check in the same run. The final database of commit 8ad892b, which the same stages had built before, gave the same figures.

| Target | Limit | Result (release 1.0) | Source |
|---|---|---|---|
| core_clk in func and bist, slow corner | 8.695 ns, WNS >= 0 | +0.061 ns | `signoff run`, slack |
| tck in scan shift and capture | 50 ns | met, setup +16.66 ns at the slow corner | `signoff run`, slack |
| Hold, every mode and corner | >= 0 with 0.05 ns uncertainty | +0.026 ns (scan shift and capture, fast corner); func and bist +0.086 ns | `signoff run`, slack |
| Output link at the pins | words change 1.0 to 5.5 ns after tx_clk rises | 3.9 ns (slow), 3.2 ns (fast), flow's one-corner sessions on the repaired tree | `runs/output_link.rst` |
| Latency, carrier in to first LLR out | at most 40 core cycles | 36 cycles (37 at most, goals check) | `signoff run`, bench and goals |
| Throughput, full-band 256-QAM | at least 48,500 carriers/ms | 49,897 carriers/ms | `signoff run`, bench |
| Synthesized size | 200,000 cells planned, 1.5 times allowed | 101,088 cells without buffers and ties, K = 2 | `signoff run`, size |
| Die area | at most 11.45 mm2 | 10.81 mm2 (3,374 by 3,204 um) | `signoff run`, goals |
| Static IR drop at 1.25x full-band power | 2% per rail | 1.21% on VDD and 1.14% on VSS at the workload's 152.2 mW, against 1.6%, so 1.52% and 1.42% at 1.25 times; fed at the pads | `signoff run`, ir |
| Idle standard-cell power | at most 15% of the full-band load | 8.11% at the slow corner (11.174 of 137.793 mW) | `make idle-power` |
| core_clk insertion from its pad | at most 3.5 ns | 3.497 ns with sign-off's slow SPEF (3.3 ns aimed at, not reached) | `make check-layout` |
| Decap | at least half of free row space | 61.9% | `make check-layout` |
| Spare cells | about 2% of instances, each cell within 250 um of a group | 1.93%, worst 211.5 um | `make check-layout` |
| Fill, DRC and LVS | density windows, clean, no waiver | density passed on every layer of the filled GDS; drc 0 markers (591 rules and density, extra rules left out), lvs clean | `make flow-gds`, `signoff run` |

The current run (`runs/current_rtl_run.rst`, commit 6ca6957 resumed at ffcc27d, sign-off's figures on its final database) gave setup -0.329 ns (func and bist, slow corner), hold -0.020 ns (scan shift and capture, fast corner; func +0.061 ns), scan setup +4.83 ns at the slow corner, latency 36 cycles (37 at most), 49,897 carriers/ms, 105,406 logic cells and 12,838 registers, a die of 11.00 mm2 (3,374 by 3,261 um), 159.9 mW at the workload with 1.27% static drop on VDD, DRC 0 markers and LVS clean. Its insertion, decap, spare, idle-power and scan figures were not read in this session.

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
| `make test` | The test command, run by CI (8 min 52 s on commit c30e197 from a clean clone with an empty HOME, 23 December): sign-off's lock, design, bench, mutants and coverage checks, and beside them the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make function` | `signoff run signoff/mdet_chip.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every result from a clean checkout: the flow to GDS, the hand-off views, `signoff run` and our own checks; 4 h 25 min at `JOBS=13` on 15 cores, outside CI |
| `make views` | Hand-off views of the final database in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlists with and without supply pins, SDC per mode (`doc/integration.rst`) |
| `make ci-flow` | Synthesis to global placement, constraint checks, floorplan check and `signoff run --early` |
| `make flow-place` / `make flow-timing` | Full placement and slack in every mode |
| `make flow-cts` / `flow-grt` / `flow-route` | Clock trees with setup and hold repair, test-mode hold in one-mode sessions and the output link in one-corner sessions; global route with slew, capacitance, hold and antenna repair and decap; detailed route |
| `make flow-route-timing` | Slack of the detailed route on the flow's extraction, one corner and mode a session |
| `make flow-eco` / `flow-final` / `flow-gds` | One ECO on the route's extracted parasitics (sizing, the odd buffer and diode, a route of the changed nets only), filler, GDS with the notch fill, seal ring and fill |
| `make flow-eco-fix` / `flow-eco-third` / `flow-eco-last` | Second ECO step on the ECO route's extraction (chains, buffers at drivers over a limit, sizing, diodes, route of what changed), third step (far twins, diodes, sizing, nets with router markers) and fourth step (buffers at weak drivers of near-critical paths, sizing, the latest clock branch on the double-width rule), each route followed by the join of lone points (`flow/wire_dots.py`); `flow-final` reads the fourth step's database |
| `make flow-route-final` | The detailed route with its fillers (`build/flow/5_3_final.odb`), for the decks without the ECO; `make flow-gds GDS_DATABASE=build/flow/5_3_final.odb` streams it |
| `make flow-unit-image` / `flow-image` | Placement picture with cells coloured by unit / plain layout picture |
| `make check-layout` / `scan-sim` / `bist-sim` / `reset-check` / `idle-power` | Our own checks; each has a `-case` target that must fail on its bad input (all passed on the final database of 23 December); `make wire-dots-case` shows the trunk-wire join failing on the third step's route |
| `make cases` / `make model-check` | Regenerate the bench vectors; the model's own checks |
| `make unit` | Unit benches of the RTL blocks |
| `make mutant-equiv` | Equivalence proofs of the three surviving mutants against the design (`tests/formal/mutant_equiv.sh`, about 2 min) |
