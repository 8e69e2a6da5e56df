# Tarifa-SM

Tarifa-SM is the gradient-orientation shape matcher of an automated optical inspection vision processor, as one flat block, `tarifa_sm`, in IHP SG13G2 at 140 MHz. It builds eight orientation-response maps from a 64 x 64 pixel window, scores 256 candidate positions of an edge template at 32 rotations, and reports the four highest peaks. It holds about 35,000 cells and twelve SRAM macros (8 x 256x48 response banks, 4 x 256x64 template store).

![Routed layout](runs/routed.png)

The picture shows the routed design of the first full pass (flow of commit 568faed on the RTL frozen at 832e991): the bank spine at mid-height with the scoring array and result unit in the centre gap, and the template macros along the south edge.

## Targets and measured figures

Figures from the runs named in the last column. "First full pass" is the whole `signoff run` of the routed design made by the flow of commit 568faed from the frozen RTL (runs/2026-12-21-first-pass.rst). Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 0.21 ns setup uncertainty unless a corner is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Map build, scaled to 4 lanes | at most 1,100 cycles | 1,039 (2,078 cycles at `LANES` = 2) | bench `+test=virus`, cd5a553 |
| Scoring, 256 candidates x 32 rotations | at most 4,112 cycles | 4,106 | bench `+test=virus`, cd5a553 |
| Pixel lanes | 2 or 4 | 2 | first synthesis, 20d3d96 |
| Cells | about 31,000 planned; at most 62,000 | 35,106 synthesized (33,146 logic cells); 46,682 in the final database | first full pass |
| Macro area | 939,521 um2 | 939,521 um2 | first full pass |
| Utilization | 52% at the outline | 53.1% placed (cells 840,840 um2); 57.5% in the final database (987,418 um2) | first full pass |
| Outline, 4:1, fixed at RTL freeze | | core 3,665.28 x 914.76 um, die 3,685.44 x 937.44 um (3.455 mm2) | first full pass |
| Setup, all corners and modes | not negative | -0.501 ns (func, slow; 31 endpoints), met at typical and fast and in shift | first full pass |
| Hold, all corners and modes | not negative | -0.075 ns (func, fast; 13 endpoints); misses at slow, typical and fast in func and at typical and fast in shift | first full pass |
| Clock insertion, slow | at most 3.0 ns | 2.850 ns (`clk`), 2.482 ns (`ctrl_clk`) | `make check-clock`, first full pass |
| Clock skew over all sinks | at most 0.6 ns at every corner | 0.777, 0.535, 0.416 ns (slow, typical, fast) | `make check-clock`, first full pass |
| IR drop at the virus power | at most 1.6% | 0.72% (VDD), 0.70% (VSS), 8.70 mV | signoff ir, first full pass |
| Power, virus run | | 122.35 mW (macros 57.46, clock 24.35) | signoff power, first full pass |
| Router violations, DRC, LVS | none | 0; DRC finds nothing with the kit's main and well rules (extra rules and density not run); LVS passes, SRAMs as black boxes | first full pass |
| Antenna | no violation | 23 nets | first full pass |
| Testbench | every run passes | 10 of 10 on RTL, and on the synthesized and final netlists from four starts each | first full pass |
| Coverage | 90% of lines and branches | passes | first full pass |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | first full pass |

## Status

The RTL is frozen as of the design files of commit 832e991; later changes need a reason from a report, a review or a failing test (doc/specification.rst, RTL freeze). The outline is fixed from the frozen netlist.

Closed:

- RTL of every unit at full size, with the design review's fixes, verified on RTL by the testbench against the reference model, with coverage and mutants; the bench also passes on the synthesized and the final netlist (gatesim).
- Constraints for both modes; the flow from synthesis to GDS in make stages; scan chains, clock trees, global and detailed routing with no overflow and no router violation.
- In the first full pass: equivalence of the final and synthesized netlists, structure (with the unused ports listed; see below), crossings, placement, macros, supply grid, routing, parasitics, corners, constraints, exceptions, DRC (the kit's main and well rules), LVS, power, IR drop and the throughput goals pass.

Open (each failure is a row of signoff/pending with its figure and cause):

- Setup misses by 0.501 ns at the slow corner on 31 endpoints, hold by up to 75 ps on up to 13 endpoints a corner, at SRAM inputs and one scan path, SRAM pin slew and capacitance, clock pin slew at the typical corner on 6 pins, and 23 antenna nets. The design has not yet been repaired on extracted wires: the ECO stage (`make final FINAL_FROM=eco`) was not part of the pass, and a probe of it afterwards made setup worse (-1.418 ns), since it routes the whole design again (runs/2026-12-21-eco-probe.rst); an incremental ECO is the next step.
- `clk` skew over all sinks is 0.777 ns at the slow corner against 0.6 ns (`make check-clock`): the SRAM clock pins arrive last.
- The rtl check does not show the final netlist equal to the RTL: synthesis names some unpacked arrays with one flat index, so 883 RTL registers find no partner.
- In the whole run, structure failed on a wrong bit in the list of constant read-data outputs (26 for 25); the list was corrected and `signoff run --only structure` then passed (runs/2026-12-21-first-pass.rst).
- The hand-off views (LEF, Liberty, SPEF) are not built yet.
- The design is not signed off.

## Using the repository

The specification is in `doc/specification.rst`, the ports, registers and result words in `doc/interface.rst`, and the design review table in `doc/design_review.rst`. Run records are in `runs/`.

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, the testbench with coverage and mutants through `signoff`, and the flow through placement with its constraint, floorplan and supply checks and `signoff --early`. Other targets:

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid and placement into `build/flow/` |
| `make gds` | The whole flow: scan, clock tree, global and detailed routing, final database and GDS |
| `make signoff` | Builds to GDS, runs `signoff run signoff/tarifa_sm.toml`, then the own checks (`make -k own-checks`); fails if any check fails |
| `make own-checks` | Floorplan, clock tree, four-state, BIST fault and scan shift checks, the last two on the final netlist |
| `make check-clock` | Clock insertion and skew over all sinks at the slow, typical and fast corners, on the final database |
| `make pictures` | Placed and routed layout pictures into `build/flow/pictures/` |
| `make gate` | Holds the placed database to its constraints, macros and supplies |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make fourstate` | Four-state simulation of the RTL: no control output unknown after reset |
| `make bist-fault` | BIST fault-injection simulation: BIST flags exactly the faulty macros |
| `make scan-shift` | Stitches the scan chains and flushes every chain in a shift simulation |

Each flow stage writes its database under `build/flow/` and is redone only when the content of its inputs changes. `build/` can be a link to a cache folder.

## Tools

The project needs the `signoff` command (version 1.6), which is the sign-off of this block; only SIGNOFF PASS counts as signed off. It also needs OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 with NumPy and pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.
