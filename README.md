# Tarifa-SM

Tarifa-SM is the gradient-orientation shape matcher of an automated optical inspection vision processor, as one flat block, `tarifa_sm`, in IHP SG13G2 at 140 MHz. It builds eight orientation-response maps from a 64 x 64 pixel window, scores 256 candidate positions of an edge template at 32 rotations, and reports the four highest peaks. It holds about 35,000 synthesized cells and twelve SRAM macros (8 x 256x48 response banks, 4 x 256x64 template store).

![Hand-off layout](runs/handoff.png)

The picture shows the IR ECO's database, the one handed off, from the second release run (commit 9676aef): the bank spine at mid-height with the scoring array and result unit in the centre gap, and the template macros along the south edge.

**Signed off.** In the second release run (commit 9676aef, every stage rebuilt from an empty build folder) both configurations give SIGNOFF PASS: the final database (`signoff/tarifa_sm.toml`, 29 checks passed) and the handed-off IR ECO database (`signoff/tarifa_sm_eco.toml`, 30 checks passed, its own IR goal of 7.5 mV met), with an empty pending list, and every own check passes on both.

## Targets and measured figures

Every figure comes from the second release run (run record "Release 1.0, second run: both configurations after the electrical ECO"): `make eco` from an empty build folder in a fresh clone (started at commit 07ea0d9; no file that those stages read changed up to 9676aef), then `make signoff SIGNOFF_FLAGS=--record` on commit 9676aef, which built every later stage in the same folder and signed off both configurations. "Final" is the final database of the flow and its whole sign-off (`signoff/tarifa_sm.toml`); "Handed off" is the IR ECO's database built on it and its whole sign-off (`signoff/tarifa_sm_eco.toml`). Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 0.21 ns setup uncertainty unless a corner is named.

| Target | Limit | Final database | Handed off (IR ECO) |
|---|---|---|---|
| Map build, scaled to 4 lanes | at most 1,100 cycles | 1,039 (2,078 cycles at `LANES` = 2), bench `+test=virus` | same RTL |
| Scoring, 256 candidates x 32 rotations | at most 4,112 cycles | 4,106, bench `+test=virus` | same RTL |
| Cells | about 31,000 planned; at most 62,000 logic cells | 35,397 synthesized (33,385 logic cells, 8,841 flops); 47,693 placed | 47,694 placed |
| Macro area | at least 939,000 um2 | 939,521 um2 | 939,521 um2 |
| Utilization | 52% at the outline | 58.6% (cells 1,024,595 um2) | 58.6% (cells 1,024,601 um2) |
| Outline, fixed at RTL freeze | die at most 3,455,000 um2 | die 3,685.44 x 937.44 um (3,454,879 um2), core 3,665.28 x 914.76 um | same |
| Setup WNS, func | not negative | +0.072 ns slow, +1.371 typical, +2.123 fast | +0.075 ns slow, +1.372 typical, +2.124 fast |
| Setup WNS, shift | not negative | +2.658 ns slow, +4.477 typical, +5.517 fast | +2.660 ns slow, +4.478 typical, +5.518 fast |
| Hold WNS, func and shift | not negative | +0.124 ns slow, +0.080 typical, +0.058 fast (same in both modes) | +0.117 ns slow, +0.079 typical, +0.056 fast (same in both modes) |
| `clk` insertion (`make check-clock`) | at most 3.0 ns | 2.797 ns slow, 1.919 typical, 1.432 fast | 2.800 ns slow, 1.922 typical, 1.434 fast |
| `clk` skew over all sinks, SRAM clock pins included (`make check-clock`) | at most 0.6 ns at every corner | 0.508 ns slow, 0.437 typical, 0.413 fast | 0.508 ns slow, 0.437 typical, 0.414 fast |
| Clock pin slew (sign-off clocks) | at most 150 ps | 114 ps (typical) | 114 ps (typical) |
| Slew and capacitance at cell and SRAM pins (sign-off electrical) | the Liberty limits | 0 pins over; worst slew 0.530 ns against 0.595 (SRAM input), worst load 57.0 fF against 64 | 0 pins over; worst slew 0.530 ns against 0.595, worst load 57.4 fF against 64 |
| IR drop at the virus power | at most 1.6% (19.2 mV) | 0.693% (8.32 mV, VSS), 0.680% (8.16 mV, VDD) | 0.600% (7.21 mV, VSS), 0.583% (7.00 mV, VDD) |
| IR drop after the ECO (the ECO's own goal) | at most 7.5 mV on each rail | | 7.21 mV, met (goal `ir_drop_mv`) |
| Power, virus run (typical) | | 124.13 mW (macros 57.17, clock 24.48) | 124.20 mW (macros 57.17, clock 24.48) |
| Router violations, DRC, LVS, antenna | none | 0; DRC clean on the kit's main and well rules (extra rules and density not run); LVS passes with the SRAMs as black boxes; no antenna net | 0; DRC clean on the kit's main and well rules (extra rules and density not run); LVS passes; no antenna net; frozen logic, ports, pins and outline unchanged |
| Testbench | every run passes | 15 of 15 items on RTL; gatesim 22 of 22 on the synthesized and final netlists | gatesim 22 of 22 |
| Coverage | 90% of lines and branches | 99.78% lines, 99.13% branches | same RTL |
| Mutants | all 85%, control 70% | 29 of 30 (96.7%), 20 of 20 | same RTL |
| Own checks | pass | floorplan, clock tree, four-state, BIST fault detection (4 runs) and scan shift (8 chains) pass on the final netlist | clock tree, BIST fault detection (4 runs), scan shift (8 chains) and the hand-off views (Liberty arcs within 0.8 ps of the block's timing) pass |
| Verdict | SIGNOFF PASS | **SIGNOFF PASS**: 29 checks passed | **SIGNOFF PASS**: 30 checks passed |

## Status

The RTL is frozen as of the design files of commit 832e991; later changes need a reason from a report, a review or a failing test (Tarifa-SM specification, section RTL freeze). The outline is fixed from the frozen netlist.

The design is **signed off** at its targets: both configurations gave SIGNOFF PASS in the second release run, with nothing on the pending list, and every own check passed on both databases.

Closed in the second release run:

- Setup and hold are met at every corner in both modes (sign-off check `slack`), and the port budgets, clock pin slew and port skew (check `clocks`).
- Slew, capacitance and fanout at every pin, SRAM pins included (check `electrical`), after the electrical ECO stage that the first release run lacked (run record "Electrical ECO and IR ECO grid: the two classes that release 1.0 left open").
- `clk` skew over all sinks is at most 0.508 ns and insertion at most 2.800 ns at every corner (`make check-clock`), with the SRAM clock pins inside the spread.
- The rtl check shows the final netlist equal to the RTL with no exception listed, and equiv shows it equal to the synthesized netlist with `test_se` and `test_mode` at 0.
- No antenna net and no router violation on both databases; DRC clean on the kit's main and well rules on both, the IR ECO's new TopMetal1 shapes on the 5 nm grid; LVS passes with the SRAMs as black boxes on both.
- IR drop at the virus power: 0.693% on the final database, 0.600% (7.21 mV, within the ECO's goal of 7.5 mV) on the handed-off database.
- The IR ECO (`make ir_eco`) and its own configuration, the hand-off views (`make views`, `make check-views`) and the chip integration guide (doc/integration.rst).
- Bench, coverage and mutants on the RTL, four-state on the RTL, gatesim on the synthesized and both final netlists, BIST fault detection and scan shift on both final netlists.

Open: nothing. `signoff/pending` is empty, and the bench has no pending list. The first release run (run record "Release 1.0: whole sign-off of both configurations") failed electrical on both databases and DRC on the IR ECO's; both are closed by the fixes above.

Known weaknesses, not failures of a check:

- The flow added 2,540 hold buffers (2,251 at the clock tree, 9 at global route, 261 and 19 in the two ECO rounds) against the 1,500 counted in the outline; the design fits the outline at 58.6% utilization, and no check compares the two counts.
- The flow's own timing holds the scheduler loop to 70% of the period after placement, so its slack figures for scheduler paths are not sign-off's.
- The detailed router at 8 threads did not repeat its result between the two release runs on equal inputs (the routed design timed at -0.814 and -0.910 ns on the flow's scaled extraction); figures of one run are not those of another, and the cause was not looked for.
- The electrical ECO clears pins above 90% of a limit on the flow's extraction; sign-off's extraction read the failing pins of the first release run 0.2 to 1.5% above it, so the 10% share is the only margin, and no check holds a margin.
- `flow/electrical.tcl` repeats two pieces of the other ECO scripts: its extraction procedure that of `flow/eco.tcl` (18 lines) and its check of the router's report that of `flow/ir_eco.tcl` (11 lines), as the `duplicates` command lists. Sharing them changes the inputs of the ECO stages, so it waits for the next full run.
- The kit's extra DRC rules and the density rules were not run; fill is left to the chip. LVS treats the SRAMs as black boxes.
- The mutant that survives (a response bank's `read_done` without reset) is argued unobservable in the verification plan; no test can see it.
- The IR ECO placed 344 via stacks and 161 Metal5 segments and left out 2,803 stacks and 1,101 segments where the tracks were taken.


## Using the repository

The specification is in `doc/specification.rst`, the ports, registers and result words in `doc/interface.rst`, and the design review table in `doc/design_review.rst`. Run records are in `runs/`.

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, the testbench with coverage and mutants through `signoff`, and the flow through placement with its constraint, floorplan and supply checks and `signoff --early`. Other targets:

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid and placement into `build/flow/` |
| `make gds` | The whole flow: scan, clock tree, global and detailed routing, the timing ECO and the electrical ECO on extracted wires, final database and GDS |
| `make signoff` | Builds to GDS, then signs off both configurations with `signoff run`: the final database (`signoff/tarifa_sm.toml`, reports in `build/signoff/tarifa_sm/`) and, beside it, the IR ECO's database (`signoff/tarifa_sm_eco.toml`, reports in `build/signoff/tarifa_sm_eco/`), each followed by its own checks; fails if any check fails |
| `make ir_eco` | The IR drop ECO on the final database: hot spots from the node voltages of a sign-off IR run, straps and via stacks over them, clock buffers moved apart, into `build/flow/ir_final/` |
| `make signoff-ir-eco` | `make ir_eco`, then `signoff run signoff/tarifa_sm_eco.toml` |
| `make own-checks-ir-eco` | Clock tree, BIST fault, scan shift and hand-off view checks on the IR ECO's database |
| `make views`, `make check-views` | The hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode) into `build/views/`, and their read-back and timing check |
| `make assertions` | The bench with the RTL assertions compiled in, every run |
| `make own-checks` | Floorplan, clock tree, four-state, BIST fault and scan shift checks, the last two on the final netlist |
| `make check-clock` | Clock insertion and skew over all sinks at the slow, typical and fast corners, on the final database |
| `make pictures`, `make pictures-ir-eco` | Placed, routed and handed-off layout pictures into `build/flow/pictures/` |
| `make gate` | Holds the placed database to its constraints, macros and supplies |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make fourstate` | Four-state simulation of the RTL: no control output unknown after reset |
| `make bist-fault` | BIST fault-injection simulation: BIST flags exactly the faulty macros |
| `make scan-shift` | Stitches the scan chains and flushes every chain in a shift simulation |

Each flow stage writes its database under `build/flow/` and is redone only when the content of its inputs changes. `build/` can be a link to a cache folder.

## Tools

The project needs the `signoff` command (version 1.6), which is the sign-off of this block; only SIGNOFF PASS counts as signed off. It also needs OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 with NumPy and pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.
