IR drop ECO, tried on the first pass's database
================================================

The IR drop ECO (``flow/ir_eco.tcl``, ``flow/ir_eco.mk``, ``scripts/ir_hotspots.py``, configuration ``signoff/tarifa_sm_eco.toml``; the specification's section IR drop ECO) was tried on the final database of the first full pass (flow of 568faed), with the node voltages of that pass's sign-off IR run:
``make ir_eco IR_START_DB=build/ir_try/start/tarifa_sm.odb IR_VOLTAGES=<first pass>/ir IR_OUT=build/ir_try/ir_final_check``, 2,740 s at 4 threads. A probe configuration with the try's paths then ran ``signoff run --only ir,frozen,grid,routing`` (about 16 minutes). It has not yet run on the closure database, and it is not signed off.

What the ECO did
----------------

``scripts/ir_hotspots.py`` found three hot spots on VDD and five on VSS (nodes at 80% or more of the rail's worst drop, in 20 um tiles, at least 20 nodes a spot). The largest spans about 925 to 2,150 um across and the south edge to 650 um up. Over them the ECO placed 313 via stacks and 141 Metal5 segments where the tracks were free or where at most two signal nets with slack to spare could be routed again (2,117 stacks and 842 segments were left out for lack of room), two new TopMetal1 straps in each gap of the rail's straps, and moved 19 strong leaf buffers of the clock tree apart. It routed 463 nets again (2,047 router violations in the first iteration, then 0), and repaired by sizing six cells on the paths that it had slowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - After the ECO
   * - Worst drop, VDD (sign-off ir)
     - 8.70 mV, at (1,610, 136) um
     - 7.38 mV, same node
   * - Worst drop, VSS (sign-off ir)
     - 8.45 mV
     - 7.25 mV, at (1,401, 525) um
   * - Virus power
     - 122.35 mW
     - 122.37 mW
   * - Setup WNS, slow, flow's extraction, scheduler at the full period
     - -0.288 ns
     - -0.175 ns
   * - Hold WNS, fast, flow's extraction
     - -0.118 ns
     - -0.117 ns
   * - ``clk`` skew and insertion, slow (``scripts/check_clock.py``)
     - 0.640 and 2.850 ns
     - 0.637 and 2.854 ns
   * - Sign-off frozen, grid, routing
     - 
     - pass (logic, ports, pins, pin order and outline unchanged; 0 router violations)

The maps show the drop of each node, VDD above VSS, from dark blue (none) to red (9.6 mV, 0.8% of 1.2 V): ``2026-12-21-ir-eco-before.png`` and ``2026-12-21-ir-eco-after.png``, drawn by ``scripts/ir_map.py`` from the two runs' voltage files.

Not checked on the try: sign-off's slack, clocks, electrical, antenna, DRC (the new TopMetal1, TopVia1 and Metal5 shapes, TopMetal1 density), LVS and equivalence, shift mode and the typical corner. The ECO's hold repair did not run, since no endpoint got worse in hold.
