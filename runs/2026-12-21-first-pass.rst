First full pass: routed design and the whole sign-off
=====================================================

This pass took the frozen RTL (the design files of commit 832e991) from synthesis to GDS with the flow of commit 568faed, ran the whole ``signoff run signoff/tarifa_sm.toml`` on the result in both modes (``func``, ``shift``) at the slow, typical and fast corners, and then the project's own checks. Each figure below comes from that run unless it names another.

Commands, in this order, on a build folder that began with the synthesis stage: ``FLOW_THREADS=8 make gds``; then, side by side, ``signoff run signoff/tarifa_sm.toml -j 11 --record`` and ``make -k own-checks`` (together the two halves of ``make signoff``), and ``make pictures``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 69 s
     - 35,118 cells, 676,179 um2
   * - floorplan
     - 49 s
     - core 3,665.28 x 914.76 um, die 3,685.44 x 937.44 um; centre-gap region 1,303 to 2,383 um by 325.08 to 691.16 um with 1,796 registers and 9,132 gates (196,070 um2, 50%)
   * - power grid
     - 6 s
     - five TopMetal1 tap pads a rail
   * - placement
     - 422 s
     - setup +0.110 ns (slow), 53.1% utilization
   * - scan
     - 77 s
     - 8 chains, 1,106 and 7 x 1,105 flops, one lockup latch
   * - clock tree
     - 310 s
     - setup +0.015 ns (slow), hold +0.018 ns (fast) on placement parasitics; 2,317 hold buffers
   * - global route and repair
     - 593 s
     - 83 port buffers; 0 overflowing tiles before and after repair; setup -0.143 ns (slow), hold +0.023 ns (fast); 276 hold buffers
   * - detailed route
     - 3,315 s
     - global route again with 0 overflow, detailed route 1,858 s to 0 violations, one antenna round (173 nets to 23) and a second detailed route
   * - final database and GDS
     - 105 s and 18 s
     - flow's own extraction: setup -0.494 ns (slow), hold -0.069 ns (slow) and -0.118 ns (fast)
   * - sign-off
     - about 25 minutes at 11 cores, drc the longest check (1,450 s)
     - SIGNOFF FAIL: 23 checks pass; rtl, structure, antenna, slack, clocks and electrical fail; frozen, rebuilt, levels, faults and record do not apply (``--record`` wrote runs/signoff.csv)
   * - own checks
     - about 10 minutes
     - floorplan, four-state, BIST fault and scan shift pass; clock skew fails at the slow corner

Sign-off timing
---------------

Worst setup and hold slack from the sign-off's slack check, on its own extraction, each corner in its own session. Recovery, removal, output and pulse-width checks pass in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup misses
     - Hold WNS (ns)
     - Hold misses
   * - func
     - slow
     - -0.501
     - 31 (-6.917 ns in all)
     - -0.004
     - 1
   * - func
     - typical
     - +1.453
     - 0
     - -0.042
     - 2
   * - func
     - fast
     - +2.175
     - 0
     - -0.075
     - 13 (-0.277 ns in all)
   * - shift
     - slow
     - +3.537
     - 0
     - +0.063
     - 0
   * - shift
     - typical
     - +5.044
     - 0
     - -0.022
     - 1
   * - shift
     - fast
     - +5.824
     - 0
     - -0.064
     - 6 (-0.097 ns in all)

Setup misses only in ``func`` at the slow corner: 31 of 19,456 endpoints, -6.917 ns in all. The worst path runs from ``u_spread.phase[1]`` through a fanout tree of six ``sg13g2_buf_1`` repair buffers (about 0.45 ns each) and an ``sg13g2_a21oi_1`` that drives 155 fF with a 1.99 ns edge into ``u_spread.bank_wr_data[84]``. Hold misses are the SRAM inputs (``u_tstore.u_tmem[0]`` address, ``u_rbank[4]`` data) and one scan path into ``u_rbank[5]``, by at most 75 ps.

Classes of violation
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Count and worst
   * - structure
     - constant_output, listed
     - 1 constant output (``s_axi_rdata[25]``) missing from the list and 1 listed name (``s_axi_rdata[26]``) matching nothing: the list had the wrong bit of the ID value. Corrected; a later ``--only`` run is below.
   * - rtl
     - outputs, registers, macros
     - 4 of 76 outputs, 909 of 8,058 register next states and 594 of 2,872 macro inputs not shown equal; 883 RTL and 837 netlist registers without a partner, since synthesis names some unpacked arrays with one flat index (``u_frontend.abs_x[0][11]`` for the RTL's ``abs_x[1][1]``). The equiv check of the final against the synthesized netlist passed.
   * - slack
     - setup, hold
     - setup: 1 item (func, slow, 31 endpoints); hold: 5 items (19 endpoints in func, 7 in shift), at most 75 ps
   * - electrical
     - slew, capacitance
     - slew at 54 pins (slow) and 2 (typical), worst SRAM ``A_DIN`` 0.994 ns against 0.595 ns; capacitance at 73 pins (slow), 41 (typical), 14 (fast), worst SRAM ``A_DOUT`` 90.9 fF against 64 fF; each in both modes; ports all buffered, fanout met
   * - clocks
     - slew
     - 6 of 8,842 clock pins at 283 ps against 150 ps at the typical corner, in both modes; port skew and the built tree pass
   * - antenna
     - nets
     - 23 nets, worst ratio 361.7 against 200

Layout and power
----------------

- Die 3,685.44 x 937.44 um (3,454,879 um2), core 3,665.28 x 914.76 um; 46,682 placed cells with 987,418 um2 of cell area, 57.5% utilization with the macros.
- Router violations 0; 4.43 m of signal wire (Metal2 0.93 m, Metal3 1.92 m, Metal4 0.44 m, Metal5 1.14 m), 361,048 vias.
- DRC: the kit's main and well rules find nothing (1,450 s). The extra rules were not run (``decks.extra_rules = false``, as at a release of over 10,000 cells), and density was not checked. LVS passes (1,330 s), with the kit's SRAMs as black boxes whose pins are compared.
- Power on the virus workload (28,376 ns of the final netlist's run, extracted parasitics, typical corner): 122.35 mW; internal 97.82, switching 24.51, leakage 0.016; by class, macros 57.46, clock 24.35, sequential 29.93, combinational 10.60 mW.
- Static IR drop at that power, fed at the five tap pads a rail: 8.70 mV (0.72%) on VDD and 8.45 mV (0.70%) on VSS, against 1.6% (19.2 mV). The worst nodes lie in the south band near the pin gap, at about (1,610, 136) um.

After the whole run
-------------------

The whole run had no pending list, so its verdict was SIGNOFF FAIL. Each failure then became a row of signoff/pending with its figure and cause, and the structure list was corrected. ``signoff run signoff/tarifa_sm.toml -j 11 --only structure,antenna,slack,clocks,electrical`` on the same build then gave structure PASS (7 of 7) and antenna, clocks, electrical and slack OPEN, each failing item matched by its row (verdict SIGNOFF PARTIAL, as for any --only run). The rtl check, which took 1,216 s, was not run again; its row stands on the whole run's figures. runs/signoff.csv is written by ``signoff run --record`` and holds the whole run's figures.

The flow's ECO stage (``flow/eco.tcl``: repair on extracted wires, a new route and antenna rounds, then ``make final FINAL_FROM=eco``) was not run in this pass. A probe of it afterwards made setup worse (runs/2026-12-21-eco-probe.rst), so an incremental ECO is the next step for the setup, hold, slew, capacitance and antenna misses.

Own checks
----------

- ``make check-floorplan``: passed.
- ``make check-clock`` (``scripts/check_clock.py`` on the final database, parasitics extracted by the flow's rules, one corner a session): ``clk`` insertion 2.850 ns at the slow corner (limit 3.0), passed; ``clk`` skew over all 8,779 sinks, the 24 SRAM clock pins included, 0.777 ns (slow, limit 0.6, failed), 0.535 ns (typical) and 0.416 ns (fast). The SRAM clock pins arrive last (2.486 to 2.850 ns at the slow corner against a mean of 2.461 ns). ``ctrl_clk``: 2.482 ns, skew 0.032 ns.
- ``make fourstate``: passed, no control output unknown after reset.
- ``make bist-fault-final``: passed, the four runs on the final netlist flag exactly the faulty macros.
- ``make scan-shift-final``: passed, 8 chains of 1,106 and 7 x 1,105 flops flushed, macro enables low while ``test_se`` is 1.

Pictures
--------

The placed and routed layouts (``runs/placed.png`` and ``runs/routed.png``, from ``make pictures``, fill and supplies hidden) and the IR drop map at the virus power (``runs/2026-12-21-ir-drop.png``, drawn by ``scripts/ir_map.py`` from the sign-off's node voltages; VDD above VSS, dark blue at 0 mV to red at the 19.2 mV limit, grey where no node lies: the macros).

.. image:: placed.png

.. image:: routed.png

.. image:: 2026-12-21-ir-drop.png
