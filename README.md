# Tarifa-SM

Tarifa-SM is the gradient-orientation shape matcher of an automated optical inspection vision processor, as one flat block, `tarifa_sm`, in IHP SG13G2 at 140 MHz. It builds eight orientation-response maps from a 64 x 64 pixel window, scores 256 candidate positions of an edge template at 32 rotations, and reports the four highest peaks. It holds 35,397 synthesized cells and twelve SRAM macros (8 x 256x48 response banks, 4 x 256x64 template store).

![Hand-off layout](runs/handoff.png)

The picture shows the IR ECO's database of release 1.0, the one handed off, from its second release run (commit 9676aef): the bank spine at mid-height with the scoring array and result unit in the centre gap, and the template macros along the south edge.

![Clock trees of the release 1.1 third run](runs/2026-12-22-release-1.1-third-run-tree.png)

The clock trees of the final database of the release 1.1 third run (commit 77b1d70), drawn by `make tree-picture`: the common trunk red, register branches blue, gated branches green, SRAM branches orange, the `ctrl_clk` tree purple and leaf wires grey, each edge as an L from driver to sink.

**Release 1.0 is the signed-off release** (commit f185d89, both configurations SIGNOFF PASS in its second release run). **Release 1.1 is not signed off.** Its third run (final database at commit 77b1d70, IR ECO at e79bf80, run record "Release 1.1, third run: hold repaired at global route, SRAM leaves raised after routing") holds every release 1.0 target again, including the clock skew and clock pin slew that its first run failed, and meets the cell area goal; it misses three release 1.1 goals: virus power (117.97 mW against 116), the setup margin (+0.048 ns against +0.072) and the hold delay cell count (2,091 against 1,500). Sign-off gives **SIGNOFF OPEN** on the final database and on the IR ECO's (not signed off: 28 and 29 checks pass, the goals are open); each miss is a row of `signoff/pending` with its cause.

## Releases

| Release | Commit | Verdicts | Run record |
|---|---|---|---|
| 1.0 | f185d89 (figures from the run on 9676aef) | SIGNOFF PASS on both configurations, every own check passed | "Release 1.0, second run: both configurations after the electrical ECO" (`runs/2026-12-21-release-2.rst`) |
| 1.1, not signed off | 3960fea (first run) | both configurations SIGNOFF FAIL (clock pin slew, power); check-clock and check-hold-cells fail | "Release 1.1: clock tree power and area recovery" (`runs/2026-12-22-release-1.1.rst`) |
| 1.1, not signed off | 25f6208 (second run) | both configurations SIGNOFF FAIL (a pending row that no longer failed, power); check-clock (0.638 ns) and check-hold-cells (2,223) fail | "Release 1.1, second run: the new gated branches and the timing ECO without the trim" (`runs/2026-12-22-release-1.1-second-run.rst`) |
| 1.1, not signed off | 77b1d70, IR ECO at e79bf80 (third run) | final and IR ECO databases SIGNOFF OPEN, not signed off (goals: power, setup margin); check-hold-cells (2,091) fails; every release 1.0 target met | "Release 1.1, third run: hold repaired at global route, SRAM leaves raised after routing" (`runs/2026-12-22-release-1.1-third-run.rst`) |

To build a release, clone the repository, check out its commit, link `build` to an empty folder and run `make signoff`. Release 1.0 was built with `FLOW_THREADS=8`, release 1.1 with `FLOW_THREADS=12`; detailed routing is not known to give the same wires at another thread count. Release 1.0's clock-tree stage named its SRAM clock buffers in an order that followed memory addresses, so two builds of 1.0 can differ from the detailed route on (run record "Release 1.0 router repeatability"); from 1.1 on the order is fixed. Two builds of the same 1.1 flow (25f6208 and the one before it) gave the same figures through the timing ECO.

## Targets and measured figures

Every figure comes from the release 1.1 third run: `make signoff SIGNOFF_FLAGS=--record` at `FLOW_THREADS=12` in a fresh clone at commit 04a95f3 from an empty build folder, then in fresh clones at 77b1d70 (from the timing ECO on) and d4d5712 and e79bf80 (sign-off, and the IR ECO) with a copy of that build folder, whose content stamps kept every stage whose inputs had not changed (run record "Release 1.1, third run"). "Final" is the final database of the flow and its whole sign-off (`signoff/tarifa_sm.toml`); "Handed off" is the IR ECO's database built on it and its whole sign-off (`signoff/tarifa_sm_eco.toml`). Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 0.21 ns setup uncertainty unless a corner is named. Release 1.0's figures are in its run record and in the before-and-after table of the release 1.1 record; the second run's are in its record.

| Target | Limit | Final database | Handed off (IR ECO) |
|---|---|---|---|
| Map build, scaled to 4 lanes | at most 1,100 cycles | 1,039 (2,078 cycles at `LANES` = 2), bench `+test=virus` | same RTL |
| Scoring, 256 candidates x 32 rotations | at most 4,112 cycles | 4,106, bench `+test=virus` | same RTL |
| Cells | 35,397 synthesized at `LANES` = 2 (first estimated at about 31,000); at most 62,000 logic cells | 35,397 synthesized (33,385 logic cells, 8,841 flops); 47,132 placed | 47,143 placed |
| Macro area | at least 939,000 um2 | 939,521 um2 | 939,521 um2 |
| Cell area (release 1.1 goal) | at most 990,000 um2 | **962,051 um2**, met (1.0: 1,024,595) | 962,133 um2, met |
| Virus power, typical (release 1.1 goal) | at most 116 mW | **117.97 mW, missed** (1.0: 124.13); clock network 18.49 mW (1.0: 24.5) | 118.02 mW, **missed**; clock network 18.51 mW |
| Hold delay cells by master (release 1.1 goal, `make check-hold-cells`) | at most 1,500 | **2,091, missed** (1.0: 2,942) | **2,093, missed** (2 delay cells put in by the IR ECO) |
| Setup WNS, func (release 1.1 goal at slow: at least +0.072 ns) | not negative | **+0.048 ns slow**, goal missed, target met; +1.430 typical, +2.155 fast | **+0.047 ns slow**, goal missed, target met; +1.431 typical, +2.155 fast |
| Setup WNS, shift | not negative | +2.692 ns slow, +4.494 typical, +5.526 fast | +2.701 ns slow, +4.499 typical, +5.529 fast |
| Hold WNS, func / shift | not negative | func +0.063 ns slow, +0.073 typical, +0.038 fast; shift +0.124, +0.094, +0.038 | func +0.086 ns slow, +0.072 typical, +0.038 fast; shift +0.117, +0.090, +0.038 |
| `clk` insertion (`make check-clock`) | at most 3.0 ns | 2.615 ns slow, 1.784 typical, 1.285 fast | 2.618 ns slow, 1.786 typical, 1.287 fast |
| `clk` skew over all sinks, SRAM clock pins included (`make check-clock`) | at most 0.6 ns at every corner | 0.583 ns slow, 0.460 typical, 0.386 fast, met (SRAM clock pins 2.084 to 2.171 ns at slow, registers 2.032 to 2.615) | 0.581 ns slow, 0.459 typical, 0.388 fast, met |
| Clock pin slew (sign-off clocks) | at most 150 ps | met at every pin | met at every pin |
| Slew and capacitance at cell and SRAM pins (sign-off electrical) | the Liberty limits | 0 pins over | 0 pins over |
| IR drop at the virus power | at most 1.6% (19.2 mV) | 0.680% (8.16 mV) | 0.567% (6.81 mV) |
| IR drop after the ECO (the ECO's own goal) | at most 7.5 mV on each rail | | 6.81 mV, met |
| Router violations, DRC, LVS, antenna | none | 0; DRC clean on the kit's main and well rules (extra rules and density not run); LVS passes with the SRAMs as black boxes; no antenna net | 0; DRC clean on the main and well rules; LVS passes; no antenna net; frozen logic, ports, pins and outline unchanged |
| Testbench | every run passes | 15 of 15 items on RTL; gatesim 22 of 22 on the synthesized and final netlists | gatesim 22 of 22 |
| Coverage and mutants | 90% of lines and branches; all 85%, control 70% | sign-off checks coverage and mutants pass (same RTL and bench as 1.0) | same RTL |
| Own checks | pass | floorplan, four-state, BIST fault detection (4 runs), scan shift (8 chains) and clock tree pass; **hold cell count (2,091) fails** | clock tree, BIST fault detection and scan shift pass; the hand-off view checks pass; **hold cell count (2,093) fails** |
| Verdict | SIGNOFF PASS | **SIGNOFF OPEN** (not signed off): 28 checks passed; open: goals (power, setup margin), under the pending rows of d4d5712 | **SIGNOFF OPEN** (not signed off): 29 checks passed; open: goals (power 118.02 mW, setup margin +0.047 ns) |

## Status

The RTL is frozen as of the design files of commit 832e991; later changes need a reason from a report, a review or a failing test (Tarifa-SM specification, section RTL freeze). The outline and pins are those of release 1.0.

Open items of release 1.1, each a row of `signoff/pending` (run record "Release 1.1, third run"):

- Virus power (goal `power_mw`): 117.97 mW against 116. Flops (29.57 mW) and macros (57.16 mW) take most of it; the clock network draws 18.49 mW against 24.5 in release 1.0, its gated branches 9.20 mW in 1,924 cells (816 `sg13g2_buf_8`). The data buffers (6.64 mW) spread over about 2,500 nets. Not tried: gated leaf buffers sized down where the clock pin slew allows, and the scheduler queues' long gated level nets rebuilt.
- Setup margin (goal `setup_slack_func_slow_1p08V_125C_ns`): +0.048 ns against +0.072, on one path from `u_spread.phase[0]` (eight loads) to `u_spread.bank_wr_data[264]`; the same endpoint had +0.167 ns in the second run. The timing ECO's margin (0.03 ns on its own extraction) does not aim at the goal.
- Hold delay cells (`make check-hold-cells`): 2,091 against 1,500. Global route leaves 1,550 since hold is repaired only there (run record "Hold repair on global-route wires, and SRAM leaves raised after routing"); the timing ECO adds 513, about half at the inputs of SRAMs whose clocks it makes later for the skew limit. SRAM inputs need 0.34 to 0.42 ns of hold at fast, about one delay cell a pin. Not tried: scan chains ordered by clock leaf.

Release 1.0 stays the signed-off release, since release 1.1 misses three of its goals. The third run meets every release 1.0 target: hold, skew (0.583 ns at slow, 0.017 ns inside the limit) and clock pin slew included.

Known weaknesses, not failures of a check:

- The skew's margin is 0.017 ns at slow and the registers alone set it: the late end is the first scheduler queue's branch, a level net 1.8 mm long whose wire delay rose from 0.395 to 0.644 ns between two builds with the same tree; no step of the flow bounds the delay of long gated level nets on routed wires.
- `ctrl_clk`'s mean insertion is 0.139 ns before `clk`'s at slow (0.048 ns in the second run); the tree matches the two on placement estimates only, and sign-off's crossing and timing checks pass.
- The flow's own timing holds the scheduler loop to 70% of the period after placement, so its slack figures for scheduler paths are not sign-off's.
- Detailed routing is not known to give the same wires at another thread count, so each release names the thread count it was built with.
- The electrical ECO clears pins above 90% of a limit on the flow's extraction; sign-off's extraction read the failing pins of the first release 1.0 run 0.2 to 1.5% above it, so the 10% share is the only margin, and no check holds a margin. Its hold round and the IR ECO's delay cells in front of worse hold endpoints each put their cells in front of the pins on the flow's extraction, whose hold figures differ from the IR ECO's own by up to 0.05 ns.
- The `duplicates` command lists these repeats: `flow/electrical.tcl` repeats the extraction procedure of `flow/eco.tcl` (18 lines) and the router-report check of `flow/ir_eco.tcl` (11 lines); `flow/tree_picture.py` writes a PNG as `scripts/ir_map.py` does, and the new scripts share the shape of their argument and session handling with `scripts/check_clock.py`. Sharing them changes the inputs of the flow stages, so it waits for the next full run. The changes since 25f6208 add none (`duplicates --change --base 25f6208`).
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
