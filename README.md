# Tarifa-SM

Tarifa-SM is the gradient-orientation shape matcher of an automated optical inspection vision processor, as one flat block, `tarifa_sm`, in IHP SG13G2 at 140 MHz. It builds eight orientation-response maps from a 64 x 64 pixel window, scores 256 candidate positions of an edge template at 32 rotations, and reports the four highest peaks. It holds 33,803 synthesized cells and twelve SRAM macros (8 x 256x48 response banks, 4 x 256x64 template store).

![Hand-off layout](runs/handoff.png)

The picture shows the IR ECO's database of release 1.0, the one handed off, from its second release run (commit 9676aef): the bank spine at mid-height with the scoring array and result unit in the centre gap, and the template macros along the south edge.

![Clock trees of the release 1.1 third run](runs/2026-12-22-release-1.1-third-run-tree.png)

The clock trees of the final database of the release 1.1 third run (commit 77b1d70), drawn by `make tree-picture`: the common trunk red, register branches blue, gated branches green, SRAM branches orange, the `ctrl_clk` tree purple and leaf wires grey, each edge as an L from driver to sink.

**Release 1.0 is the signed-off release** (commit f185d89, both configurations SIGNOFF PASS in its second release run). **The repair run is not signed off.** It builds a new layout of the RTL frozen at commit 0a3f886, in which the template store no longer loses a complete set to a load that does not complete and MAP_BUSY stays high after a framing error until the map writes drain, with the clock check and the hand-off views at sign-off's RC corners (run record "Repair run: template store and front end mended, clock judged at the corners' RC"). Both configurations pass every sign-off check but the goals: virus power (116.54 mW against the release 1.1 goal of 116) and a setup-goal pending row that no longer failed (setup +0.284 ns against the goal of +0.072), which gave SIGNOFF FAIL; with that row removed (caef1f9) the whole sign-off of the same databases, run again, gives **SIGNOFF OPEN** on both (29 and 30 checks passed, power open). The project's clock check fails the skew at the slow corner on maximum RC (0.809 ns against 0.6), and the hold delay cells (1,956) miss their release 1.1 goal. The power and area job of release 1.1 is deferred. Release 1.1's runs, on the RTL of 832e991, stay in the table below.

**The hold cell trim run is the current layout, not signed off.** Its flow puts one diode beside each SRAM input and each cell input that an SRAM drives (commit 223e499), adds a diode wherever the layout antenna check finds a cell input over the rule (the antenna ECO, 01b5af0), and swaps a hold delay cell for a smaller one on a setup path whose hold has room (the hold cell trim, 39168dc). Its final database has no marker in the layout antenna check (`make check-antenna`) and meets setup (+0.080 ns at slow), and its sign-off gives **SIGNOFF OPEN**: every sign-off check passes but the power goal (116.78 mW against 116), on this database and on the IR ECO's. The IR ECO on it runs to its end, and its database gives SIGNOFF OPEN as well (power 116.82 mW). The project's clock check (skew 0.783 and 0.777 ns at slow) and hold cell count (1,955) fail on both (run record "Hold cell trim run: one diode a pin, the antenna ECO and the hold cell trim"). The pin diode run before it (11b6ce2) gave SIGNOFF FAIL on setup (-0.129 ns) and left one net at 200.4 in the layout check.

## Releases

| Release | Commit | Verdicts | Run record |
|---|---|---|---|
| 1.0 | f185d89 (figures from the run on 9676aef) | SIGNOFF PASS on both configurations, every own check passed | "Release 1.0, second run: both configurations after the electrical ECO" (`runs/2026-12-21-release-2.rst`) |
| 1.1, not signed off | 3960fea (first run) | both configurations SIGNOFF FAIL (clock pin slew, power); check-clock and check-hold-cells fail | "Release 1.1: clock tree power and area recovery" (`runs/2026-12-22-release-1.1.rst`) |
| 1.1, not signed off | 25f6208 (second run) | both configurations SIGNOFF FAIL (a pending row that no longer failed, power); check-clock (0.638 ns) and check-hold-cells (2,223) fail | "Release 1.1, second run: the new gated branches and the timing ECO without the trim" (`runs/2026-12-22-release-1.1-second-run.rst`) |
| 1.1, not signed off | 77b1d70, IR ECO at e79bf80 (third run) | final and IR ECO databases SIGNOFF OPEN, not signed off (goals: power, setup margin); check-hold-cells (2,091) fails; every release 1.0 target met | "Release 1.1, third run: hold repaired at global route, SRAM leaves raised after routing" (`runs/2026-12-22-release-1.1-third-run.rst`) |
| Hold cell trim run, not signed off | 39168dc (flow to the electrical ECO at 223e499, antenna ECO at 01b5af0; sign-off again at b770f73) | final and IR ECO databases SIGNOFF OPEN, not signed off (goals: power 116.78 and 116.82 mW); layout antenna check with no marker; check-clock (skew 0.783 ns at slow) and check-hold-cells (1,955) fail | "Hold cell trim run: one diode a pin, the antenna ECO and the hold cell trim" (`runs/2026-12-24-trim-run.rst`) |
| Pin diode run, not signed off | 11b6ce2 | final database SIGNOFF FAIL (setup -0.129 ns at slow, power 116.76 mW); layout antenna check one net at 200.4; no IR ECO database | "Pin diode run: diodes at the SRAM pins, and the layout antenna check" (`runs/2026-12-24-pin-diodes.rst`) |
| Repair run, not signed off | 6914893 (flow to detailed route at 94951b8) | final and IR ECO databases SIGNOFF FAIL on the goals only (power; the setup-goal pending row no longer failed); with the pending list of caef1f9, SIGNOFF OPEN on both (power open); check-clock (skew 0.809 ns at slow on maximum RC) and check-hold-cells (1,956) fail | "Repair run: template store and front end mended, clock judged at the corners' RC" (`runs/2026-12-23-repair-run.rst`) |

To build a release, clone the repository, check out its commit, link `build` to an empty folder and run `make signoff`. Release 1.0 was built with `FLOW_THREADS=8`, release 1.1 with `FLOW_THREADS=12`, the repair run and the later runs with `FLOW_THREADS=11`; detailed routing is not known to give the same wires at another thread count. Release 1.0's clock-tree stage named its SRAM clock buffers in an order that followed memory addresses, so two builds of 1.0 can differ from the detailed route on (run record "Release 1.0 router repeatability"); from 1.1 on the order is fixed. Two builds of the same 1.1 flow (25f6208 and the one before it) gave the same figures through the timing ECO.

## Targets and measured figures

Every figure comes from the hold cell trim run: `make signoff SIGNOFF_FLAGS=--record` at `FLOW_THREADS=11`, from an empty build folder in a fresh clone at commit 223e499 up to the electrical ECO and at 01b5af0 for the antenna ECO, then in a fresh clone at 39168dc with a copy of that build folder from the hold cell trim on; the final database's sign-off ran again at b770f73, whose pending list no longer holds the setup rows (run record "Hold cell trim run: one diode a pin, the antenna ECO and the hold cell trim"). "Final" is the final database of the flow and its whole sign-off (`signoff/tarifa_sm.toml`); "Handed off" is the IR ECO's database built on it and its whole sign-off (`signoff/tarifa_sm_eco.toml`). Timing is at the slow corner (1.08 V, 125 C, maximum RC) with 5% derate and 0.21 ns setup uncertainty unless a corner is named. Release 1.0's and 1.1's figures are in their run records.

| Target | Limit | Final database | Handed off (IR ECO) |
|---|---|---|---|
| Map build, scaled to 4 lanes | at most 1,100 cycles | 1,039 (2,078 cycles at `LANES` = 2), bench `+test=virus` | same RTL |
| Scoring, 256 candidates x 32 rotations | at most 4,112 cycles | 4,106, bench `+test=virus` | same RTL |
| Cells | at most 62,000 logic cells | 33,803 synthesized, 31,832 logic cells; 47,786 placed | 47,788 placed |
| Die area | at most 3,455,000 um2 | 3,443,630 um2 (3,673.44 x 937.44 um) | same outline |
| Macro area | at least 939,000 um2 | 939,521 um2 | 939,521 um2 |
| Cell area (release 1.1 goal) | at most 990,000 um2 | 957,301 um2, met | 957,312 um2, met |
| Virus power, typical (release 1.1 goal) | at most 116 mW | **116.78 mW, missed**; clock network 17.87 mW | **116.82 mW, missed** |
| Hold delay cells (release 1.1 goal, `make check-hold-cells`) | at most 1,500 | **1,955, missed** | **1,955, missed** |
| Setup WNS, func (release 1.1 goal at slow: at least +0.072 ns) | not negative | +0.080 ns slow, goal met; +1.544 typical, +2.211 fast | +0.082 ns slow; +1.543 typical, +2.211 fast |
| Setup WNS, shift | not negative | +1.536 ns slow, +3.800 typical, +5.102 fast | +1.534 ns slow, +3.799 typical, +5.101 fast |
| Hold WNS, func / shift | not negative | func +0.102 ns slow, +0.080 typical, +0.033 fast; shift +0.128, +0.083, +0.033 | func +0.102, +0.079, +0.033; shift +0.117, +0.085, +0.033 |
| `clk` insertion (`make check-clock`, each corner at its RC) | at most 3.0 ns | 2.783 ns slow, 1.713 typical, 1.148 fast | 2.776 ns slow, 1.709 typical, 1.149 fast |
| Skew over all sinks, SRAM clock pins included (`make check-clock`) | at most 0.6 ns at every corner | **`clk` 0.783 ns slow, missed**; 0.474 typical, 0.339 fast; **`ctrl_clk` 0.711 ns slow, missed** | **`clk` 0.777 ns slow, `ctrl_clk` 0.711 ns slow, missed**; 0.468 and 0.340 for `clk` at typical and fast |
| Clock pin slew, sign-off clocks | at most 150 ps | met | met |
| Slew and capacitance (sign-off electrical) | the Liberty limits | 0 pins over | 0 pins over |
| IR drop at the virus power | at most 1.6% (19.2 mV) | 0.637% (7.64 mV) | 0.623% (7.48 mV) |
| Router violations, DRC, LVS, antenna | none | DRC clean on the kit's main and well rules (extra rules and density not run); LVS passes with the SRAMs as black boxes; sign-off's antenna check (SRAM abstracts) passes, and the layout antenna check (`make check-antenna`) finds no marker | the same, with the layout antenna check on its own GDS: no marker; frozen logic, ports, pins and outline unchanged |
| Testbench | every run passes | 16 of 16 items on RTL; gatesim 24 of 24 | gatesim 24 of 24 |
| Coverage and mutants | 90% of lines and branches; all 85%, control 70% | pass: 99.8% of lines, 99.1% of branches; 29 of 30 mutants, 20 of 20 in control | same RTL |
| Own checks | pass | floorplan, four-state, BIST fault detection (4 runs), scan shift (8 chains) and the layout antenna check pass; **clock check and hold cell count fail** | BIST fault detection, scan shift and the hand-off view check pass; **clock check and hold cell count fail** |
| Verdict | SIGNOFF PASS | **SIGNOFF OPEN** (not signed off): 28 passed, open: goals (power) | **SIGNOFF OPEN** (not signed off): 29 passed, open: goals (power 116.82 mW) |

## Status

The RTL is frozen as of the design files of commit 0a3f886; later changes need a reason from a report, a review or a failing test (Tarifa-SM specification, section RTL freeze). The floorplan sizes the die from the frozen netlist, so the repair run's outline (3,673.44 x 937.44 um) is 12 um narrower than release 1.0's, and its south-edge pins and tap pads lie up to 10.8 um further west (integration guide, Outline and pins).

Open items, each a row of `signoff/pending`, with the figures of the current layout, the final database of the hold cell trim run (run record "Hold cell trim run: one diode a pin, the antenna ECO and the hold cell trim"):

- Virus power (goal `power_mw`): 116.78 mW against 116, a goal of the deferred power and area job.
- Hold delay cells (`make check-hold-cells`): 1,955 against 1,500, a goal of the deferred power and area job.
- Clock skew at slow on maximum RC (`make check-clock`): `clk` 0.783 ns and `ctrl_clk` 0.711 ns against 0.6; typical (0.474 ns) and fast (0.339 ns) pass. In the repair run the late end was the gated branch of the scheduler's slot 14, whose level net carried 0.455 pF to eight leaf buffers on routed wires; the clock-tree stage hangs gates on placement estimates of such nets. Three changes to the timing ECO were run (branches hung higher on extracted wires twice, the leaf speed-up taken out); the first hoist crashed, the second ran with the speed-up that later proved to push the branch to 3.3 ns, and the flow keeps only the third. Not tried: the hoist without the speed-up, and the gates hung on routed-wire estimates at the clock-tree stage.
- Antennas in the layout (`make check-antenna`, a 'tool:' row): sign-off's antenna check reads the SRAM abstracts only, so this own check stands in. It finds no marker on the final GDS.

Known weaknesses, not failures of a check:

- The antenna ECO's mend (a diode beside each cell input that a marker names) was tried only with a given marker table on a detailed-route database, where the router ended with no violation; in the runs since, the check found no marker, so no signed-off layout holds a mended net.
- `flow/tree.tcl` still holds the leaf speed-up procedure that the timing ECO no longer calls; taking it out changes the inputs of the clock-tree stage, so it waits for the next full run.
- `ctrl_clk`'s mean insertion is 0.150 ns before `clk`'s at slow; the tree matches the two on placement estimates only, and sign-off's crossing and timing checks pass.
- The flow's own timing holds the scheduler loop to 70% of the period after placement, so its slack figures for scheduler paths are not sign-off's.
- Detailed routing is not known to give the same wires at another thread count, so each release names the thread count it was built with.
- The electrical ECO clears pins above 90% of a limit on the flow's extraction; sign-off's extraction read the failing pins of the first release 1.0 run 0.2 to 1.5% above it, so the 10% share is the only margin, and no check holds a margin. Its hold round and the IR ECO's delay cells in front of worse hold endpoints each put their cells in front of the pins on the flow's extraction, whose hold figures differ from the IR ECO's own by up to 0.05 ns.
- The `duplicates` command lists these repeats: `flow/electrical.tcl` repeats the extraction procedure of `flow/eco.tcl` (18 lines) and the router-report check of `flow/ir_eco.tcl` (11 lines); `flow/tree_picture.py` writes a PNG as `scripts/ir_map.py` does, and the new scripts share the shape of their argument and session handling with `scripts/check_clock.py`. Sharing them changes the inputs of the flow stages, so it waits for the next full run. The antenna ECO (`flow/antenna_eco.tcl`) and the hold cell trim (`flow/trim.tcl`) repeat the electrical ECO's placement of new cells, its rerouting and its extraction procedure, the timing ECO's extraction procedure and the IR ECO's router-report check, and share their router-report check with each other (`duplicates --change --base 78c4046`, seven pairs); sharing them changes the inputs of those stages too.
- The kit's extra DRC rules and the density rules were not run; fill is left to the chip. LVS treats the SRAMs as black boxes.
- The mutant that survives (a response bank's `read_done` without reset) is argued unobservable in the verification guide; no test can see it.
- The bench's `+test=tpl_sets` and `+test=bist_drain` time their events from RTL latencies that the interface guide does not all give (the scoring start one edge after the last result word, the idle check six cycles after a COMMAND write); each checks its timing at run time, so a change shows as a failure.

## Using the repository

The specification is in `doc/specification.rst`, the ports, registers and result words in `doc/interface.rst`, and the design review table in `doc/design_review.rst`. Run records are in `runs/`.

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, the testbench with coverage and mutants through `signoff`, the antenna check's test layouts (`make check-antenna-bad`), and the flow through placement with its constraint, floorplan and supply checks and `signoff --early`. Other targets:

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid and placement into `build/flow/` |
| `make gds` | The whole flow: scan, clock tree, global and detailed routing, the timing ECO and the electrical ECO on extracted wires, the antenna ECO (diodes where the layout antenna check finds a cell input over the rule), the hold cell trim (smaller delay cells on setup paths whose hold has room), final database and GDS |
| `make signoff` | Builds to GDS, then signs off both configurations with `signoff run`: the final database (`signoff/tarifa_sm.toml`, reports in `build/signoff/tarifa_sm/`) and, beside it, the IR ECO's database (`signoff/tarifa_sm_eco.toml`, reports in `build/signoff/tarifa_sm_eco/`), each followed by its own checks; fails if any check fails |
| `make ir_eco` | The IR drop ECO on the final database: hot spots from the node voltages of a sign-off IR run, straps and via stacks over them, clock buffers moved apart, into `build/flow/ir_final/` |
| `make signoff-ir-eco` | `make ir_eco`, then `signoff run signoff/tarifa_sm_eco.toml` |
| `make own-checks-ir-eco` | Clock tree, hold cell count, BIST fault, scan shift, hand-off view and layout antenna checks on the IR ECO's database |
| `make views`, `make check-views` | The hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode) into `build/views/`, and their read-back and timing check |
| `make assertions` | The bench with the RTL assertions compiled in, every run |
| `make own-checks` | Floorplan, clock tree, hold cell count, four-state, BIST fault, scan shift and layout antenna checks, the BIST and scan checks on the final netlist |
| `make check-antenna`, `make check-antenna-ir-eco` | Runs the kit's antenna deck, made strict (a diode or driver counts only from the metal that joins it), on the GDS of the final or the IR ECO's database, with the metal and gates inside the SRAMs; about half an hour or more each |
| `make check-antenna-bad` | Holds the antenna check to three layouts of one SRAM with a long Metal2 wire on an input: it must fail the wire alone and the wire whose diode joins only through Metal3, and pass the wire with its diode joined on Metal2 |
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
