Release 1.0: whole sign-off of both configurations
===================================================

This run built the design from an empty build folder in a fresh clone and signed off both configurations: the final database (``signoff/tarifa_sm.toml``) and the IR ECO's database built from it (``signoff/tarifa_sm_eco.toml``), which is the one handed off. It is the verdict run of the closure work (run record "Closure run: every class of the first pass at its cause") and of release 1.0.

How it ran
----------

``FLOW_THREADS=8 make eco`` started at commit aedec01. While synthesis and placement ran, commits af12a5e to 058dec4 were pulled into the clone; they changed only the ECO stage (a second round when the first leaves a miss), the ``signoff`` target, the IR ECO's make file, the picture script and the pending list, and each stage ran once, with the files of 058dec4. ``FLOW_THREADS=8 make signoff SIGNOFF_FLAGS=--record`` then ran on 058dec4: every stage up to ``gds`` was kept by its content stamp, the sign-off of the final database and its own checks ran, and beside them the IR ECO.

The IR ECO of 058dec4 left one antenna net (``net24281``, ``A_BIST_ADDR[7]`` of ``u_tstore.u_tmem[2]``, ratio 301.70 on Metal3 against 200), since nothing repaired antennas after its reroute; its sign-off showed it as the antenna check's only item, and the run was stopped there. Commit 8390a0e adds antenna repair after each reroute of the IR ECO. A second clone at 8390a0e, with a copy of the first clone's flow folder (every stage up to ``final`` and the start IR run kept by their content stamps), ran ``make ir_eco``, then ``make signoff-ir-eco SIGNOFF_FLAGS=--record`` and ``make -k own-checks-ir-eco``. The final database and its sign-off are therefore those of 058dec4, and the handed-off database and its sign-off those of 8390a0e; the two commits differ in the IR ECO script and the pending list only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 88 s
     - 35,397 cells, 8,841 flops
   * - floorplan, supply grid, placement, scan
     - 49, 6, 479 and 51 s
     - 8 chains of 1,105 and 1,106 flops
   * - clock tree
     - 323 s
     - 2,251 hold buffers; slow hold +0.128 ns, fast +0.022 ns on placement estimates
   * - global route and repair
     - 1,217 s
     - 4 overflowing tiles, 10 after repair, all in the south band; after repair setup -0.615 ns (slow), hold -0.152 ns (fast); 9 hold buffers
   * - detailed route
     - 6,104 s
     - 0 overflow on the second global route, 0 router violations, antenna repair to 0
   * - ECO, two rounds
     - 4,030 s
     - see below
   * - final database, GDS
     - 133 and 20 s
     - flow's extraction: setup +0.047 ns (slow, scheduler at 70% of the period), hold +0.075 ns (slow) and +0.024 ns (fast)
   * - IR ECO (8390a0e)
     - 2,397 s
     - see below

The ECO stage timed the routed design on extracted wires scaled as sign-off scales them: setup -0.814 ns at slow (the scheduler held to 70% of the period), hold -0.141 ns at fast, and 20 slew and capacitance misses. Round 1 upsized 59 leaf drivers and added 221 trim buffers, inserted 57 buffers on long nets, resized 165 cells for setup and added 251 hold buffers, and routed 932 nets again. Round 2 started at setup -0.921 ns (a scheduler path, against 70% of the period), hold +0.016 ns and 6 slew and capacitance misses, added 4 hold buffers and routed 312 nets again; it ended at -0.177 ns on the same terms. Sign-off times the scheduler at the full period, and its setup slack was +0.116 ns.

Sign-off of the final database (058dec4)
-----------------------------------------

``SIGNOFF FAIL tarifa_sm (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record``. The pending list of the run had no electrical row, since the ECO of 058dec4 was expected to clear the misses.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.116
     - +0.109
   * - func, typical
     - +1.468
     - +0.083
   * - func, fast
     - +2.182
     - +0.056
   * - shift, slow
     - +2.700
     - +0.109
   * - shift, typical
     - +4.502
     - +0.083
   * - shift, fast
     - +5.530
     - +0.056

Every other figure: 47,683 placed cells, 1,023,808 um2 of cells (58.6% of the core), 4.61 m of wire, 0 router violations, DRC clean on the kit's main and well rules, LVS passes, no antenna net, power 124.13 mW on the virus run (macros 57.23, clock 24.51), IR drop 8.34 mV on VSS (0.695%) and 8.16 mV on VDD, clock pin slew 91 ps at typical, port skew 0.121 ns, bench 15 of 15, gatesim 22 of 22, coverage 99.78% of lines and 99.13% of branches, mutants 29 of 30 and 20 of 20 (the survivor is the ``read_done`` reset mutant described in the verification plan), rtl and equiv pass.

The electrical check failed these items, the same pins in both modes::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_rbank[7].u_bank.macro_addr[2]$_DFF_P_/D 2.581 ns (at most 2.507), u_rbank[5].u_bank.u_sram.u_macro/A_DIN[44] 0.6027 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_tstore.u_tmem[1].u_sram.u_macro/A_DOUT[18] 70.67 fF (at most 64), u_rbank[0].u_bank.u_sram.u_macro/A_DOUT[12] 66.32 fF (at most 64)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_tstore.u_tmem[1].u_sram.u_macro/A_DOUT[18] 64.52 fF (at most 64)

Each pin's net in the final database, read with OpenROAD:

.. list-table::
   :header-rows: 1

   * - Pin
     - Driver and wire
   * - ``u_rbank[7].u_bank.macro_addr[2]`` D, 2.581 ns
     - ``sg13g2_nand2_2`` at (2,207, 314) um, about 800 um west of the register at its bank; no buffer
   * - ``u_rbank[5]`` SRAM A_DIN[44], 0.6027 ns
     - hold delay cell ``sg13g2_dlygate4sd3_1`` at (3,348, 662) um, about 340 um from the macro, driving the pin directly
   * - ``u_tstore.u_tmem[1]`` SRAM A_DOUT[18], 70.67 fF
     - a repair buffer ``sg13g2_buf_8`` at (2,491, 163) um, about 400 um from the macro's origin
   * - ``u_rbank[0]`` SRAM A_DOUT[12], 66.32 fF
     - its capture register ``rd_data[12]`` at (444, 669) um, about 365 um from the macro's origin; no buffer

All four drivers and nets were already in the routed database before the ECO, at the same places (read back from the routed database with OpenROAD): the hold delay cell from hold repair at the clock tree or global route, the ``sg13g2_buf_8`` from ``repair_design`` at global route. The ECO's two rounds ran ``repair_design`` on extracted wires scaled as sign-off scales them, with 20% slew and capacitance margins; round 1 began with 20 misses in the flow's own count and round 2 with 6, and round 2's repair reported 22 slew and 73 capacitance violations against the margins and inserted only 1 buffer.

A probe after the run found why. It read the final database in OpenROAD, extracted it with ``flow/extract.tcl`` at the slow (x1.12) and fast (x0.88) scales, and listed the pins over their limits: the same pins as sign-off, plus two within 5 ps or 5 fF of theirs (``u_rbank[2]`` A_DIN[2], ``u_rbank[1]`` A_DOUT[20]). It then ran the ECO's ``repair_design`` call on them: ``Found 21 slew violations``, ``Found 73 capacitance violations``, ``Inserted 1 buffers in 93 nets``, no cell resized, and every one of the six pins still over its limit afterwards, with its net unchanged. So ``repair_design`` finds the misses on the extracted wires, counts the nets repaired and leaves them as they are. The likely reason, not verified in the resizer's code, is that it plans buffers and sizes on its own wire estimate (the platform's ``set_wire_rc`` values over a Steiner tree), on which these nets are under their limits. More ECO rounds of the same repair would not have mended them. The next attempt mends these nets by script on the extracted figures (a buffer placed at each SRAM read data pin, a buffer after the delay cell, a stronger driver or a buffer on the 800 um net, each checked on a new extraction), or sets the wire estimate from the extracted resistance and capacitance per micrometre so that ``repair_design`` sees what sign-off sees.

Own checks on the final database, all passing: floorplan; ``make check-clock`` (below); four-state; BIST fault detection on the final netlist (fault-free run ``BIST_FAIL 0x000``, stuck bit and short ``0x420``, short as AND ``0x400``, short as OR ``0x400``); scan shift on the final netlist (8 chains measured at 1,106 and 7 x 1,105 flops, 0 flush mismatches, 12 macros watched and none enabled while ``test_se`` was 1).

.. list-table::
   :header-rows: 1

   * - ``make check-clock``, final database
     - Slow
     - Typical
     - Fast
   * - ``clk`` arrival (ns), 8,777 sinks
     - 2.275 to 2.795, mean 2.496
     - 1.493 to 1.913, mean 1.629
     - 1.027 to 1.426, mean 1.130
   * - ``clk`` skew (ns), limit 0.6
     - 0.521
     - 0.420
     - 0.399
   * - SRAM clock pins (ns)
     - 2.361 to 2.774
     - 1.529 to 1.901
     - 1.077 to 1.416
   * - ``ctrl_clk`` arrival (ns), 89 sinks
     - 2.585 to 2.631
     - 1.644 to 1.675
     - 1.108 to 1.130

The IR ECO and the handed-off database (8390a0e)
------------------------------------------------

``make ir_eco`` took the node voltages of a sign-off IR run on the final database (``signoff run --only ir``, the same figures as the whole run: 8.16 mV on VDD, 8.34 mV on VSS). ``scripts/ir_hotspots.py`` found 12 hot spots on VDD and 11 on VSS (nodes at 80% or more of the rail's worst drop: 30,765 VDD nodes at 6.53 mV or more, 25,611 VSS nodes at 6.67 mV or more); the largest VDD spot spans (883, 15) to (2,326, 666) um. Over them the ECO placed 40 new TopMetal1 straps on VDD and 32 on VSS, 337 via stacks and 160 Metal5 segments (2,816 stacks and 1,118 segments were left out where the tracks were taken), moved 29 strong clock leaf buffers apart, and routed 452 nets again (395 of them giving way to the new stacks). Detailed routing reached 0 violations; one antenna net followed and was repaired in one round. The stage took 2,397 s at 6 threads.

On the flow's own extraction the ECO's database has setup +0.114 ns at slow and hold +0.080 ns at slow and +0.025 ns at fast, with 0 endpoints worse than at the start and 0 antenna nets. ``make check-clock-ir-eco``: ``clk`` insertion 2.798 ns at slow, skew 0.521, 0.421 and 0.399 ns at slow, typical and fast, SRAM clock pins at 2.352 to 2.776 ns at slow.

``signoff run signoff/tarifa_sm_eco.toml -j 11 --record``: ``SIGNOFF FAIL tarifa_sm_eco (not signed off): 28 passed; failed: drc, electrical; not applicable: rebuilt, levels, faults, record``. Its pending list had no row of this configuration. The frozen check passed (logic, ports, pins, pin order and outline kept), and so did the ECO's goal, ``ir_drop_mv | 7.244 (at most 7.5)``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final database
     - Handed-off database
   * - Worst drop, VDD
     - 8.16 mV
     - 6.96 mV, at (1,310, 416) um
   * - Worst drop, VSS
     - 8.34 mV, at (1,530, 230) um
     - 7.24 mV, same node
   * - Power, virus run
     - 124.13 mW
     - 124.20 mW
   * - Setup WNS, func, slow / typical / fast (ns)
     - +0.116 / +1.468 / +2.182
     - +0.122 / +1.469 / +2.183
   * - Setup WNS, shift, slow / typical / fast (ns)
     - +2.700 / +4.502 / +5.530
     - +2.743 / +4.528 / +5.544
   * - Hold WNS, slow / typical / fast, both modes (ns)
     - +0.109 / +0.083 / +0.056
     - +0.115 / +0.086 / +0.056
   * - Clock pin slew at typical, sign-off
     - 91 ps
     - 92 ps
   * - Placed cells
     - 47,683
     - 47,684
   * - drc
     - pass
     - fail: 146 TopMetal1 shapes off the 5 nm grid, 1 under TM1.a
   * - electrical
     - fail
     - fail, the same pins (``macro_addr[2]`` at 2.543 ns)

The maps show the drop of each node at the virus power, VDD above VSS, from dark blue (none) to red (9.6 mV, 0.8% of 1.2 V): ``2026-12-21-release-ir-before.png`` from the final database's sign-off and ``2026-12-21-release-ir-after.png`` from the handed-off database's, drawn by ``scripts/ir_map.py``.

The DRC failures are the IR ECO's own shapes::

    fail rule/TM1.a: 1 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 um.' at (3106.52, 669.06) in tarifa_sm
    fail rule/topmetal1_drw_Offgrid: 146 of '3.1 topmetal1_drw_Offgrid: topmetal1_drw layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2416.21, 337.25) in tarifa_sm, (2419.89, 337.25) in tarifa_sm, (2498.11, 337.25) in tarifa_sm and 143 more

The ECO's new straps snap their x position to 10 nm, but take their ends from the hot boxes (node coordinates) and the tap row without snapping, so their ends can fall off the 5 nm grid; the try on the first pass's database had not run DRC. The TM1.a shape was not traced in this run. Snapping every coordinate of the ECO's shapes to the grid, and a DRC run of the ECO's database before its sign-off, are the next steps.

Own checks on the handed-off database (``make -k own-checks-ir-eco``)::

    PASS  slow clk: insertion 2.798 ns (limit 3.000)
    PASS  slow clk: skew 0.521 ns over all sinks (limit 0.600)
    PASS  typical clk: skew 0.421 ns over all sinks (limit 0.600)
    PASS  fast clk: skew 0.399 ns over all sinks (limit 0.600)
    fault_free             0x000  BIST_FAIL 0x000  pass       1.5
    stuck_and_short        0x420  BIST_FAIL 0x420  pass       1.4
    short_and              0x400  BIST_FAIL 0x400  pass       1.4
    short_or               0x400  BIST_FAIL 0x400  pass       1.2
    PASS BIST fault detection: 4 runs on the netlist tarifa_sm.v with verilator
    PASS scan shift: 8 chains of 1106 1105 1105 1105 1105 1105 1105 1105 flops, macro enables low in shift (1.3 s)
    View check passed

``make check-views`` read each view back in a fresh session and compared the Liberty's arcs with the block's own timing at each corner, for example::

    PASS  fast clock to output res_data[0] rise from clk at 20 fF: model 1.38779 ns, block 1.38804 ns (-0.2 ps, tolerance 5)
    PASS  fast setup pix_data[0] rise from clk: model -0.52422 ns, block -0.52422 ns (+0.0 ps, tolerance 5)

The view check was shown to fail once, on the first full pass's views, on a Liberty copy with one setup value moved by 20 ps (commit 67d8a08).


Pending list after the run
--------------------------

Neither sign-off had a row for what it failed, so both verdicts are SIGNOFF FAIL. After the run, signoff/pending got a row for each failing item with its figure and cause. ``signoff run --only electrical`` with those rows gave ``OPEN  electrical`` on both databases (``SIGNOFF PARTIAL``, as for any ``--only`` run). The two drc rows of the handed-off database were not checked by a run, since drc alone takes about 35 minutes. The row of the clock skew, which the closure run had left open, was removed: ``make check-clock`` passes at every corner on both databases.
