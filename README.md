# Tarifa-SM

Tarifa-SM is the gradient-orientation shape matcher of an automated optical inspection vision processor, as one flat block, `tarifa_sm`, in IHP SG13G2 at 140 MHz. It builds eight orientation-response maps from a 64 x 64 pixel window, scores 256 candidate positions of an edge template at 32 rotations, and reports the four highest peaks. It holds about 35,000 synthesized cells and twelve SRAM macros (8 x 256x48 response banks, 4 x 256x64 template store).

![Hand-off layout](runs/handoff.png)

The picture shows the IR ECO's database, the one handed off, from the release run (IR ECO of commit 8390a0e on the final database of the flow of 058dec4): the bank spine at mid-height with the scoring array and result unit in the centre gap, and the template macros along the south edge.

**Not signed off.** Release 1.0 (release run, see below): the final database gives SIGNOFF FAIL on the electrical check alone (slew and capacitance at pins of four nets), and the handed-off IR ECO database SIGNOFF FAIL on electrical and on DRC (off-grid TopMetal1 shapes that the IR ECO adds). Setup, hold, clock skew and insertion, IR drop, LVS, equivalence with the RTL and every other check pass on both.

## Targets and measured figures

Every figure comes from the release run (run record "Release 1.0: whole sign-off of both configurations"). "Final" is the final database of the flow and its whole sign-off (`signoff/tarifa_sm.toml`), from `make signoff SIGNOFF_FLAGS=--record` on commit 058dec4 in a fresh clone with an empty build folder. "Handed off" is the IR ECO's database built on that final database and its whole sign-off (`signoff/tarifa_sm_eco.toml`), from `make signoff-ir-eco SIGNOFF_FLAGS=--record` and `make own-checks-ir-eco` on commit 8390a0e, which adds antenna repair to the IR ECO and changes nothing that the final database depends on. Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 0.21 ns setup uncertainty unless a corner is named.

| Target | Limit | Final database | Handed off (IR ECO) |
|---|---|---|---|
| Map build, scaled to 4 lanes | at most 1,100 cycles | 1,039 (2,078 cycles at `LANES` = 2), bench `+test=virus` | same RTL |
| Scoring, 256 candidates x 32 rotations | at most 4,112 cycles | 4,106, bench `+test=virus` | same RTL |
| Cells | about 31,000 planned; at most 62,000 logic cells | 35,397 synthesized (33,385 logic cells, 8,841 flops); 47,683 placed | 47,684 placed |
| Macro area | at least 939,000 um2 | 939,521 um2 | 939,521 um2 |
| Utilization | 52% at the outline | 58.6% (cells 1,023,808 um2) | 58.6% (cells 1,023,813 um2) |
| Outline, fixed at RTL freeze | die at most 3,455,000 um2 | die 3,685.44 x 937.44 um (3,454,879 um2), core 3,665.28 x 914.76 um | same |
| Setup WNS, func | not negative | +0.116 ns slow, +1.468 typical, +2.182 fast | +0.122 ns slow, +1.469 typical, +2.183 fast |
| Setup WNS, shift | not negative | +2.700 ns slow, +4.502 typical, +5.530 fast | +2.743 ns slow, +4.528 typical, +5.544 fast |
| Hold WNS, func and shift | not negative | +0.109 ns slow, +0.083 typical, +0.056 fast (same in both modes) | +0.115 ns slow, +0.086 typical, +0.056 fast (same in both modes) |
| `clk` insertion (`make check-clock`) | at most 3.0 ns | 2.795 ns slow, 1.913 typical, 1.426 fast | 2.798 ns slow, 1.915 typical, 1.427 fast |
| `clk` skew over all sinks, SRAM clock pins included (`make check-clock`) | at most 0.6 ns at every corner | 0.521 ns slow, 0.420 typical, 0.399 fast | 0.521 ns slow, 0.421 typical, 0.399 fast |
| Clock pin slew (sign-off clocks) | at most 150 ps | 91 ps (typical) | 92 ps (typical) |
| Slew and capacitance at cell and SRAM pins (sign-off electrical) | the Liberty limits | **fail**: 3 pins over in slew at slow (worst 2.581 ns against 2.507), 3 SRAM read data pins over 64 fF at slow (worst 70.67 fF), 1 at typical | **fail**: the same pins (worst slew 2.543 ns against 2.507; worst 70.67 fF) |
| IR drop at the virus power | at most 1.6% (19.2 mV) | 0.695% (8.34 mV, VSS), 0.68% (8.16 mV, VDD) | 0.604% (7.24 mV, VSS), 0.580% (6.96 mV, VDD) |
| IR drop after the ECO (the ECO's own goal) | at most 7.5 mV on each rail | | 7.24 mV, met (goal `ir_drop_mv`) |
| Power, virus run (typical) | | 124.13 mW (macros 57.23, clock 24.51) | 124.20 mW (macros 57.23, clock 24.53) |
| Router violations, DRC, LVS, antenna | none | 0; DRC clean on the kit's main and well rules (extra rules and density not run); LVS passes with the SRAMs as black boxes; no antenna net | 0 router violations; **DRC fails**: 146 TopMetal1 shapes of the ECO off the 5 nm grid and 1 under TM1.a width; LVS passes; no antenna net |
| Testbench | every run passes | 15 of 15 items on RTL; gatesim 22 of 22 on the synthesized and final netlists | gatesim 22 of 22 |
| Coverage | 90% of lines and branches | 99.78% lines, 99.13% branches | same RTL |
| Mutants | all 85%, control 70% | 29 of 30 (96.7%), 20 of 20 | same RTL |
| Own checks | pass | floorplan, clock tree, four-state, BIST fault detection (4 runs) and scan shift (8 chains) pass on the final netlist | clock tree, BIST fault detection (4 runs), scan shift (8 chains) and the hand-off views pass |
| Verdict | SIGNOFF PASS | **SIGNOFF FAIL**: 28 checks passed, electrical failed | **SIGNOFF FAIL**: 28 checks passed, drc and electrical failed |

## Status

The RTL is frozen as of the design files of commit 832e991; later changes need a reason from a report, a review or a failing test (Tarifa-SM specification, section RTL freeze). The outline is fixed from the frozen netlist.

The design is **not signed off**. In the release run the final database's sign-off gave SIGNOFF FAIL with one check failing, electrical, and the handed-off database's SIGNOFF FAIL with two, drc (the IR ECO's new TopMetal1 shapes) and electrical. Every other sign-off check and every own check passed on both databases.

Closed in the release run:

- Setup and hold are met at every corner in both modes (sign-off check `slack`), and the port budgets, clock pin slew and port skew (check `clocks`).
- `clk` skew over all sinks is at most 0.521 ns and insertion at most 2.798 ns at every corner (`make check-clock`), with the SRAM clock pins inside the spread.
- The rtl check shows the final netlist equal to the RTL, with no exception listed (64 of 29,664 compare points rest on 20,000 random cycles, which the check notes as not a full proof), and equiv shows it equal to the synthesized netlist with `test_se` and `test_mode` at 0.
- No antenna net and no router violation on both databases; DRC clean on the kit's main and well rules on the final database; LVS passes with the SRAMs as black boxes on both.
- IR drop at the virus power: 0.695% on the final database, 0.604% (7.24 mV, within the ECO's goal of 7.5 mV) on the handed-off database.
- The IR ECO (`make ir_eco`) and its own configuration, the hand-off views (`make views`, `make check-views`) and the chip integration guide (doc/integration.rst).
- Bench, coverage and mutants on the RTL, four-state on the RTL, gatesim on the synthesized and both final netlists, BIST fault detection and scan shift on both final netlists.

Open (each a row of signoff/pending with its figure and cause):

- Slew over the limit on 3 pins at the slow corner (worst `u_rbank[7].u_bank.macro_addr[2]` D, 2.581 ns against 2.507) and capacitance over the SRAM read data pins' 64 fF on 3 pins at slow and 1 at typical (worst `u_tstore.u_tmem[1]` A_DOUT[18], 70.67 fF), on four nets whose drivers stand 340 to 800 um from their loads. They were already in the routed database, and a probe showed that the ECO stage's `repair_design` finds them on extracted wires, counts them repaired and changes nothing; the next step is a scripted ECO on those nets (run record "Release 1.0: whole sign-off of both configurations").
- On the handed-off database only, DRC: 146 TopMetal1 shapes off the kit's 5 nm drawing grid and one under the 1.64 um minimum width (TM1.a). They are the IR ECO's new straps; the ECO snaps a strap's x position to the grid but takes its ends from the hot boxes without snapping, the likely cause of the off-grid shapes; the IR ECO's shapes met a DRC run here for the first time. The final database passes DRC.

Known weaknesses, not failures of a check:

- The flow added 2,515 hold buffers against the 1,500 counted in the outline; the design fits the outline at 58.6% utilization, and no check compares the two counts.
- The flow's own timing holds the scheduler loop to 70% of the period after placement, so its slack figures for scheduler paths are not sign-off's.
- The kit's extra DRC rules and the density rules were not run; fill is left to the chip. LVS treats the SRAMs as black boxes.
- The mutant that survives (a response bank's `read_done` without reset) is argued unobservable in the verification plan; no test can see it.
- The IR ECO placed 337 via stacks and 160 Metal5 segments and left out 2,816 stacks and 1,118 segments where the tracks were taken.


## Using the repository

The specification is in `doc/specification.rst`, the ports, registers and result words in `doc/interface.rst`, and the design review table in `doc/design_review.rst`. Run records are in `runs/`.

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, the testbench with coverage and mutants through `signoff`, and the flow through placement with its constraint, floorplan and supply checks and `signoff --early`. Other targets:

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid and placement into `build/flow/` |
| `make gds` | The whole flow: scan, clock tree, global and detailed routing, final database and GDS |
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
