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

The seven RTL faults of the interface and the requirements (short symbols at line rate, tone map reads holding symbols back, repeats that never updated their noise, symbol_done before the last writes, the tracker's lane choice after an SNR drop, and two reset crossings of the link domain) are mended in commit 1b3e41f, with a bench test for each port-visible one in 4b5e80b. That RTL was laid out once: `make signoff JOBS=13` on a clean clone of 1b3e41f on 24 December, moved on to 89a3abd during placement (model, cases, bench and the fourth ECO step's branch choice, no flow input before it) and resumed twice in the same folder after OpenROAD crashed in the third ECO step's sizing, at 3808de1 and at b6b02a2, which ends the flow at the second ECO step (`runs/rtl_faults_run.rst`). It ended in SIGNOFF FAIL, with 26 groups passed, slack and record failed, and routing open only on its pending `top_layer` row. Setup misses by 1.063 ns at 37 endpoints (func and bist, slow corner, TNS -33.8 ns), all but a few in `llr_maxlog`'s new tracker-lane choice, whose third cycle holds about 8.7 ns of logic. Hold passed in every mode and corner, scan shift and capture included. DRC (0 markers), LVS, antennas, electrical, crossings, IR (1.29% static drop) and the function groups passed, and the two Metal2 shorts of the previous run are gone. The record group failed because `runs/signoff.csv` still holds the release's figures (cell and core area moved with the RTL). Our own checks passed in the same run: scan-sim (53,080 shifts through the chain of 13,254 flops), bist-sim (all twelve macros, done 45.0 us after Update-IR), reset-check on the RTL and the final netlist, idle-power (7.93%), check-floorplan and check-layout's decap (61.7%), spare (2.00%, worst 172.8 um) and utilization (59.2%) targets. check-layout missed core_clk insertion: 3.633 ns against 3.5 ns.

The design is not signed off. Release 1.0 (tag `v1.0`, commit f3ba312, `runs/release_run.rst`, `doc/release.rst`) is the last hand-off: its `make signoff` from a clean checkout ended in SIGNOFF OPEN with 28 checks passed and only routing's `top_layer` item open, as a 'tool:' row. Its RTL holds the faults mended here.

Closed in this state of the repository:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (`doc/design_review.rst`, R1 to R22 and S1 to S6), at K = 2, with the mended rules: `frame_ctrl` reads up to one word per core cycle and holds symbols back only for channel and noise store accesses and fills; a data symbol completes 45 core cycles after its last carrier's issue; a repeat within 12 data carriers updates from the estimates its namesake left; the tracker takes the lane with the smallest unscaled residual energy. Eight document gaps are also closed (copy positions beyond n, STORE_CMD's other bits, writes during a fill, the TAP after rst_n, stopped rx_clk, flushed words, the TAP's IEEE 1149.1 scope, the 16 mA pads' tables).
- The bit-accurate model, the twelve bench cases it writes and the self-checking chip testbench. Each of the five port-visible faults has a bench phase with a check that does not use the model, each seen to fail on the RTL of 9b54b01 for its own fault (`tb/README.rst`): line-rate one-carrier, two-carrier and one-record symbols (latency 41 and 49 cycles before, 36 now, no drop), tone map reads timed to headers (42 cycles before), a noise row after 40 repeats (17,504 before), a tone map read right after symbol_done's irq (the old byte before) and both tone map nibbles of 256-QAM carriers after an SNR drop (0x62 before). The model's own checks show the old noise rules failing at K = 2, 4 and 8. Sign-off's bench (17 of 17), coverage and mutants pass on the mended RTL (29 of 30 over all modules, 18 of 20 in control logic), and the three survivors are shown equivalent to the design by proof without a bound (`make mutant-equiv`, 1 min 57 s on 24 December).
- The two reset crossings of the link domain (`runs/reset_crossings.rst`): the drop and overflow events are registered once before the counters, and the output registers share the tx FIFO read side's reset. The registers that another domain's reset can disturb are listed there before and after, from a reading of the RTL.
- The whole RTL at full size, K = 2: 108,438 cells without buffers and ties and 13,393 registers (105,406 and 12,838 before the mend), against 200,000 planned.
- The model's R2 check (`make model-check`) passes at K = 2: 0 of 2,672 clipped first-stream bits wrong against 13.4 allowed, and no full-scale LLR with the wrong sign. Half of the workload's first-stream bits are still clipped, since three neighbouring Gray levels of a 256-QAM axis differ in only two bits.
- Hold in every mode and corner on the mended RTL's final database, scan shift and capture included (the previous run's scan hop miss is gone); antennas, crossings (with the chain's new last flop named), IR and the other groups listed in `runs/rtl_faults_run.rst`.
- The two core_clk trunk nets that read open are whole: the router's writer drops the end point of a segment whose end style is "variable" and whose begin is not, which hits only non-default-rule nets that an incremental route touches. `flow/wire_dots.py` restores each missing segment after every incremental route and fails on a net left open (`runs/closure_k2.rst`, "Lone points in the trunk wires"); the second step's database had none.
- The hand-off views (`make views`) from the final database, with timing models written without the board's driving cells and loads (`doc/integration.rst`).
- CI (`make test`) passes: 12 min 42 s on commit 89a3abd from a clean clone with an empty HOME, beside the full run (24 December). The later commits change documents, run records, the formal script and flow steps after the route, none of which CI runs.

Open, and why:

- Setup -1.063 ns in `llr_maxlog` (`runs/rtl_faults_run.rst`). The tracker lane's third cycle selects what each lane's shared energy unit squares, then squares, sums, saturates, compares the lane sums and selects, about 8.7 ns of logic. The unit-level estimate before the run (ideal wires) read -0.26 ns. The fix is in the RTL (an energy unit for each row, so that no select comes before the squares, and the compare arranged so that it does not wait for the saturation) and needs a new run.
- The third ECO step's sizing crashed OpenROAD twice on this database (once in buffer removal, once in the global router's callback on a cell swap). The flow now ends at the second step; the third and fourth steps stay as `make flow-eco-third` and `flow-eco-last`, as they ran for the release at f3ba312.
- Routing's `top_layer` item (`signoff/pending`, 'tool:'): it counts 74 signal port nets above Metal5. None of them has a routed wire; what lies on TopMetal2 is each port's pin at its bond pad, the pad pin of the kit's `sg13g2_IOPad` cell and the bond-pad cell's pin. A pad-ring die's ports are its bond pads, so the locked `top_layer = "Metal5"` cannot hold for them.
- Record: `runs/signoff.csv` holds the release's figures. It must be written with `signoff run --record` from a run that is to be the new reference, which takes a sign-off run of its own (about an hour) and was not done.
- core_clk insertion is 3.633 ns from the pad on this run (the release had 3.497 ns). The fourth ECO step, which gives the latest branch net the double-width rule, is out of the build now, and the latest register is a noise-tracker register under the slot gate. Three earlier attempts at 3.3 ns are recorded in `runs/closure_k2.rst`.
- Timing was not closed before the detailed route as the closure plan asked: the clock-tree stage ends at -0.50 ns on the mended RTL and the global-route estimate still reads about 1 ns too pessimistic, so setup is not judged there. The router's writer bug (lone points on non-default-rule nets) is worked round by `flow/wire_dots.py`, not fixed.
- Under the repeat rule a carrier that keeps coming back within 12 data carriers detects with the estimates that its first read gave, while its updates go on; the specification states this. The three surviving mutants are covered by equivalence proofs, not by bench tests; the timing views are of the func mode only; the I/O rails have no drop figure and the pads' power is not split by rail; the ECO stage scripts repeat their preamble (the `duplicates` tool lists it).

## RTL freeze

The RTL was frozen at commit 5c23968 (the RTL of f73cc9d). Three changes came after it, together in commit 2fd78fe, each with its reason: K = 2, which the size rule gives (`doc/plan.rst`, R21); the falling-edge launch of the output link's port registers, for the hold miss of `runs/output_link.rst`; and synthesis settings that keep register names, for the rtl check's pairing. Seven fault mends came after release 1.0 in commit 1b3e41f, each with its cause in the commit message and `runs/rtl_faults_run.rst` (`frame_ctrl`, `noise_track`, `llr_maxlog`, `rx_link`, `tx_link`). Before them came the first-stream counter-hypothesis from the candidate window (`cand_select`, `cand_lane`, `mdet_core`, `llr_maxlog`), because the review's R2 fix failed the model's check at K = 2 (`runs/r2_counter_hypothesis.rst`, `doc/design_review.rst`).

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

The run on the mended RTL (`runs/rtl_faults_run.rst`, clean clone of 1b3e41f resumed at b6b02a2, sign-off's figures on its final database, 24 December) gave setup -1.063 ns (func and bist, slow corner, 37 endpoints), hold +0.025 ns (scan shift and capture, fast corner; func +0.054 ns), scan setup +4.68 ns, latency 36 cycles, 49,897 carriers/ms, 108,438 logic cells and 13,393 registers, cell area 2.333 mm2, a die of 11.15 mm2 (3,374 by 3,306 um, under the 11.45 mm2 goal), 163.0 mW at the workload (46.2 mW in the pads) with 1.29% static drop, DRC 0 markers, LVS clean, idle power 7.93%, decap 61.7%, spares 2.00% (worst 172.8 um) and core_clk insertion 3.633 ns. The previous run on the RTL before the mend is in `runs/current_rtl_run.rst`.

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
| `make test` | The test command, run by CI (12 min 42 s on commit 89a3abd from a clean clone with an empty HOME, 24 December): sign-off's lock, design, bench, mutants and coverage checks, and beside them the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make function` | `signoff run signoff/mdet_chip.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every result from a clean checkout: the flow to GDS (now through the second ECO step), the hand-off views, `signoff run` with the own checks that need no sign-off result beside it, then check-layout; about 4 h at `JOBS=13` on 15 cores, outside CI |
| `make views` | Hand-off views of the final database in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlists with and without supply pins, SDC per mode (`doc/integration.rst`) |
| `make ci-flow` | Synthesis to global placement, constraint checks, floorplan check and `signoff run --early` |
| `make flow-place` / `make flow-timing` | Full placement and slack in every mode |
| `make flow-cts` / `flow-grt` / `flow-route` | Clock trees with setup and hold repair, test-mode hold in one-mode sessions and the output link in one-corner sessions; global route with slew, capacitance, hold and antenna repair and decap; detailed route |
| `make flow-route-timing` | Slack of the detailed route on the flow's extraction, one corner and mode a session |
| `make flow-eco` / `flow-final` / `flow-gds` | One ECO on the route's extracted parasitics (sizing, the odd buffer and diode, a route of the changed nets only), filler, GDS with the notch fill, seal ring and fill |
| `make flow-eco-fix` / `flow-eco-third` / `flow-eco-last` | Second ECO step on the ECO route's extraction (chains, buffers at drivers over a limit, sizing, diodes, route of what changed), third step (far twins, diodes, sizing, nets with router markers) and fourth step (buffers at weak drivers of near-critical paths, sizing, the latest clock branch on the double-width rule), each route followed by the join of lone points (`flow/wire_dots.py`); `flow-final` reads the second step's joined database, and `FINAL_SOURCE=build/flow/5_7_last.odb` takes the last two steps in, as at commit f3ba312 |
| `make flow-route-final` | The detailed route with its fillers (`build/flow/5_3_final.odb`), for the decks without the ECO; `make flow-gds GDS_DATABASE=build/flow/5_3_final.odb` streams it |
| `make flow-unit-image` / `flow-image` | Placement picture with cells coloured by unit / plain layout picture |
| `make check-layout` / `scan-sim` / `bist-sim` / `reset-check` / `idle-power` | Our own checks; each has a `-case` target that must fail on its bad input (all passed on the final database of 23 December); `make wire-dots-case` shows the trunk-wire join failing on the third step's route |
| `make cases` / `make model-check` | Regenerate the bench vectors; the model's own checks |
| `make unit` | Unit benches of the RTL blocks |
| `make mutant-equiv` | Equivalence proofs of the three surviving mutants against the design (`tests/formal/mutant_equiv.sh`, about 2 min) |
