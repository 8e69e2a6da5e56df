# Tarifa-SM

Tarifa-SM is the gradient-orientation shape matcher of an automated optical inspection vision processor, as one flat block, `tarifa_sm`, in IHP SG13G2 at 140 MHz. It builds eight orientation-response maps from a 64 x 64 pixel window, scores 256 candidate positions of an edge template at 32 rotations, and reports the four highest peaks. It holds 35,397 synthesized cells and twelve SRAM macros (8 x 256x48 response banks, 4 x 256x64 template store).

![Hand-off layout](runs/handoff.png)

The picture shows the IR ECO's database of release 1.0, the one handed off, from its second release run (commit 9676aef): the bank spine at mid-height with the scoring array and result unit in the centre gap, and the template macros along the south edge.

![Clock trees of the release 1.1 run](runs/2026-12-22-release-1.1-tree.png)

The clock trees of the release 1.1 run's final database over the floorplan, drawn by `make tree-picture`: the common trunk red, register branches blue, gated branches green, SRAM branches orange, the `ctrl_clk` tree purple and leaf wires grey, each edge as an L from driver to sink.

**Release 1.0 is the signed-off release** (commit f185d89, both configurations SIGNOFF PASS in its second release run). **Release 1.1 is not signed off.** Its run (commit 3960fea) met the cell area and setup goals, cut virus power from 124.13 to 118.90 mW and hold delay cells from 2,942 to 1,783, and gave **SIGNOFF FAIL** on the final database: the clock pin slew of 5 pins and the power goal fail, and the clock tree's skew (0.920 ns at slow) and hold cell count fail the own checks. The IR ECO's database of the same run gives SIGNOFF FAIL on the same two checks (its IR goal of 7.5 mV is met). Each miss is listed in `signoff/pending` with its cause. A second release 1.1 run, with the gated branches cut by reach (8f38712) and a timing ECO without the per-leaf trim, had not reached sign-off when this was written (run record "Release 1.1, second run: the new gated branches and the timing ECO without the trim"); the figures below are all from the first run.

## Releases

| Release | Commit | Verdicts | Run record |
|---|---|---|---|
| 1.0 | f185d89 (figures from the run on 9676aef) | SIGNOFF PASS on both configurations, every own check passed | "Release 1.0, second run: both configurations after the electrical ECO" (`runs/2026-12-21-release-2.rst`) |
| 1.1, not signed off | 3960fea (its run; records in the commits after it) | final and IR ECO databases SIGNOFF FAIL (clocks, goals); check-clock and check-hold-cells fail on both | "Release 1.1: clock tree power and area recovery" (`runs/2026-12-22-release-1.1.rst`) |

To build a release, clone the repository, check out its commit, link `build` to an empty folder and run `make signoff`. Release 1.0 was built with `FLOW_THREADS=8`, release 1.1 with `FLOW_THREADS=12`; detailed routing is not known to give the same wires at another thread count. Release 1.0's clock-tree stage named its SRAM clock buffers in an order that followed memory addresses, so two builds of 1.0 can differ from the detailed route on (run record "Release 1.0 router repeatability"); from 1.1 on the order is fixed.

## Targets and measured figures

Every figure comes from the release 1.1 run (run record "Release 1.1: clock tree power and area recovery"): `make signoff SIGNOFF_FLAGS=--record` at `FLOW_THREADS=12` from an empty build folder in a fresh clone, on commit 3960fea (earlier stages kept by their content stamps across the restarts that the record lists). "Final" is the final database of the flow and its whole sign-off (`signoff/tarifa_sm.toml`); "Handed off" is the IR ECO's database built on it and its whole sign-off (`signoff/tarifa_sm_eco.toml`). Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 0.21 ns setup uncertainty unless a corner is named. Release 1.0's figures are in its run record and in the before-and-after table of the release 1.1 record.

| Target | Limit | Final database | Handed off (IR ECO) |
|---|---|---|---|
| Map build, scaled to 4 lanes | at most 1,100 cycles | 1,039 (2,078 cycles at `LANES` = 2), bench `+test=virus` | same RTL |
| Scoring, 256 candidates x 32 rotations | at most 4,112 cycles | 4,106, bench `+test=virus` | same RTL |
| Cells | 35,397 synthesized at `LANES` = 2 (first estimated at about 31,000); at most 62,000 logic cells | 35,397 synthesized (33,385 logic cells, 8,841 flops); 48,143 placed | 48,149 placed |
| Macro area | at least 939,000 um2 | 939,521 um2 | 939,521 um2 |
| Cell area (release 1.1 goal) | at most 990,000 um2 | **967,576 um2**, met (1.0: 1,024,595) | 967,609 um2, met |
| Virus power, typical (release 1.1 goal) | at most 116 mW | **118.90 mW, missed** (1.0: 124.13); clock network 19.4 mW (1.0: 24.5) | 118.95 mW, **missed**; clock network 19.4 mW |
| Hold delay cells by master (release 1.1 goal, `make check-hold-cells`) | at most 1,500 | **1,783, missed** (1.0: 2,942) | **1,783, missed** |
| Setup WNS, func (release 1.1 goal at slow: at least +0.072 ns) | not negative | **+0.095 ns slow**, met; +1.502 typical, +2.197 fast | +0.109 ns slow, +1.499 typical, +2.195 fast |
| Setup WNS, shift | not negative | +2.701 ns slow, +4.497 typical, +5.525 fast | +2.708 ns slow, +4.502 typical, +5.527 fast |
| Hold WNS, func and shift | not negative | +0.148 ns slow, +0.091 typical, +0.041 fast (same in both modes) | +0.144 ns slow, +0.091 typical, +0.042 fast |
| `clk` insertion (`make check-clock`) | at most 3.0 ns | 2.805 ns slow, 1.907 typical, 1.393 fast | 2.816 ns slow, 1.911 typical, 1.395 fast |
| `clk` skew over all sinks, SRAM clock pins included (`make check-clock`) | at most 0.6 ns at every corner | **0.920 ns slow, 0.685 typical, failed**; 0.558 fast (SRAM clock pins 1.885 to 2.064 ns at slow, registers up to 2.805) | **0.924 ns slow, 0.684 typical, failed**; 0.558 fast |
| Clock pin slew (sign-off clocks) | at most 150 ps | **217.96 ps at typical on 5 of 8,842 pins, failed** (see Status) | 217.72 ps at typical, **failed** |
| Slew and capacitance at cell and SRAM pins (sign-off electrical) | the Liberty limits | 0 pins over | 0 pins over |
| IR drop at the virus power | at most 1.6% (19.2 mV) | 0.678% (8.14 mV) | 0.572% (6.86 mV) |
| IR drop after the ECO (the ECO's own goal) | at most 7.5 mV on each rail | | 6.86 mV, met |
| Router violations, DRC, LVS, antenna | none | 0; DRC clean on the kit's main and well rules (extra rules and density not run); LVS passes with the SRAMs as black boxes; no antenna net | 0; DRC clean on the main and well rules; LVS passes; no antenna net; frozen logic, ports, pins and outline unchanged |
| Testbench | every run passes | 15 of 15 items on RTL; gatesim 22 of 22 on the synthesized and final netlists | gatesim 22 of 22 |
| Coverage and mutants | 90% of lines and branches; all 85%, control 70% | sign-off checks coverage and mutants pass (same RTL and bench as 1.0) | same RTL |
| Own checks | pass | floorplan, four-state, BIST fault detection (4 runs) and scan shift (8 chains) pass; **clock tree (skew 0.920 ns at slow) and hold cell count (1,783) fail** | **clock tree (skew 0.924 ns at slow) and hold cell count (1,783) fail**; BIST fault, scan shift and view checks had not finished when this was written |
| Verdict | SIGNOFF PASS | **SIGNOFF FAIL**: 27 checks passed; failed: clocks (clock pin slew), goals (power) | **SIGNOFF FAIL**: 28 checks passed; failed: clocks (clock pin slew), goals (power) |


## Status

The RTL is frozen as of the design files of commit 832e991; later changes need a reason from a report, a review or a failing test (Tarifa-SM specification, section RTL freeze). The outline and pins are those of release 1.0.

Open items of release 1.1, each a row of `signoff/pending` (run record "Release 1.1: clock tree power and area recovery"):

- Clock pin slew (sign-off `clocks`): 217.96 ps at typical against 150 at 5 of 8,842 pins, all on one leaf below the word gate of `u_spread`. The gated branch rebuild cuts a gate's registers into groups by count, not by span, and left one register 160 um from its seven group mates (one `sg13g2_buf_8` driving 61 x 166 um). The rebuild needs a span limit on its groups.
- Skew over all sinks (`make check-clock`): 0.920 ns at slow and 0.685 ns at typical against 0.6 (0.558 ns at fast). At the clock tree, on placement estimates, the registers lay within 0.37 ns and the skew was 0.531 ns. On extracted wires the latest registers arrive at 2.805 ns at slow against SRAM clock pins from 1.885 ns. The timing ECO's leaf trim skips SRAM leaves and pads only leaves more than 0.55 ns ahead of the latest sink, so it did not close the gap; the balance needs to run on extracted wires with the SRAMs in it.
- Virus power (goal `power_mw`): 118.90 mW against 116. The clock network draws 19.4 mW (sign-off's `clock_power_mw`) against 24.5 in release 1.0, but the timing ECO's leaf trim added 1,732 `sg13g2_buf_2`, one chain per early leaf, on top of the clock tree's 1,009 shared stages.
- Hold delay cells (`make check-hold-cells`): 1,783 against 1,500. 1,016 of them lead to SRAM inputs, whose hold of 0.34 to 0.42 ns at fast takes about one delay cell a pin, and 294 and 293 to scan and D inputs.

The skew and slew misses are of release 1.0 targets that release 1.0 met, so release 1.1 does not replace it. Second attempts at the slew, skew and power causes are in the flow (gated leaf groups within 150 um, gated levels cut within 400 um, no per-leaf trim in the timing ECO) but have no sign-off figures yet. The removal of hold delay cells with spare slack on extracted wires was tried three times; each try left new delay cells without pin access at the detailed router, and it is not run.

Known weaknesses, not failures of a check:

- The flow's own timing holds the scheduler loop to 70% of the period after placement, so its slack figures for scheduler paths are not sign-off's.
- Detailed routing is not known to give the same wires at another thread count, so each release names the thread count it was built with.
- The electrical ECO clears pins above 90% of a limit on the flow's extraction; sign-off's extraction read the failing pins of the first release 1.0 run 0.2 to 1.5% above it, so the 10% share is the only margin, and no check holds a margin.
- The `duplicates` command lists these repeats: `flow/electrical.tcl` repeats the extraction procedure of `flow/eco.tcl` (18 lines) and the router-report check of `flow/ir_eco.tcl` (11 lines); `flow/tree_picture.py` writes a PNG as `scripts/ir_map.py` does, and the new scripts share the shape of their argument and session handling with `scripts/check_clock.py`. Sharing them changes the inputs of the flow stages, so it waits for the next full run.
- The kit's extra DRC rules and the density rules were not run; fill is left to the chip. LVS treats the SRAMs as black boxes.
- The mutant that survives (a response bank's `read_done` without reset) is argued unobservable in the verification plan; no test can see it.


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
| `make own-checks-ir-eco` | Clock tree, hold cell count, BIST fault, scan shift and hand-off view checks on the IR ECO's database |
| `make views`, `make check-views` | The hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode) into `build/views/`, and their read-back and timing check |
| `make assertions` | The bench with the RTL assertions compiled in, every run |
| `make own-checks` | Floorplan, clock tree, hold cell count, four-state, BIST fault and scan shift checks, the last two on the final netlist |
| `make check-clock` | Clock insertion and skew over all sinks at the slow, typical and fast corners, on the final database |
| `make check-hold-cells` | Counts the hold delay cells (`sg13g2_dlygate4sd*`) of the final database by master, against at most 1,500 |
| `make tree-picture` | Draws the clock trees of the final database over the floorplan into `build/flow/pictures/tree.png`: trunk red, register branches blue, gated branches green, macro branches orange, `ctrl_clk` purple, leaf wires grey |
| `make pictures`, `make pictures-ir-eco` | Placed, routed and handed-off layout pictures into `build/flow/pictures/` |
| `python3 scripts/power_by_class.py ODB INSTANCES` | Sums sign-off's per-instance power (`build/signoff/NAME/power/instances.tsv`), cells and area by class: clock trunk, register, macro and gated branches, flops, macros, hold cells, data buffers and other logic |
| `make gate` | Holds the placed database to its constraints, macros and supplies |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make fourstate` | Four-state simulation of the RTL: no control output unknown after reset |
| `make bist-fault` | BIST fault-injection simulation: BIST flags exactly the faulty macros |
| `make scan-shift` | Stitches the scan chains and flushes every chain in a shift simulation |

Each flow stage writes its database under `build/flow/` and is redone only when the content of its inputs changes. `build/` can be a link to a cache folder.

## Tools

The project needs the `signoff` command (version 1.6), which is the sign-off of this block; only SIGNOFF PASS counts as signed off. It also needs OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 with NumPy and pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.
