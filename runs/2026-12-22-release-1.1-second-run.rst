Release 1.1, second run: the new gated branches and the timing ECO without the trim
=====================================================================================

This run builds release 1.1 again with the clock tree of commit 8f38712 (gated leaf groups cut within 150 um, gated levels halved while they span more than 400 um, a buffer beside each gate whose leaf buffers lie far) and a timing ECO without the per-leaf trim (run record "Clock arrivals on extracted wires, and the tree changes that follow"). Its first build stopped in the electrical ECO when its machine went away; it was built again from scratch at commit 25f6208, whose flow is that of 256843b, and that build reached sign-off. Both configurations give SIGNOFF FAIL: the clock pin slew now passes, so the pending row for it fails as one that nothing fails under, and the power goal stays open at 117.81 mW. ``make check-clock`` (skew 0.638 ns at slow) and ``make check-hold-cells`` (2,223) fail.

How it ran
----------

``make route`` at ``FLOW_THREADS=12`` in a fresh clone at commit 8f38712 with ``build`` linked to an empty folder, on a machine of the same kind as the first run's but faster: synthesis 30 s, floorplan 23 s, placement 168 s, scan 27 s, clock tree 116 s, global route 534 s, detailed route 1,162 s. Then ``make signoff SIGNOFF_FLAGS=--record`` in the same folder at each later commit, which kept every stage up to detailed route by its content stamps, since no file that those stages read changed. That build folder was lost with its machine during the electrical ECO.

The second build ran ``make signoff SIGNOFF_FLAGS=--record`` at ``FLOW_THREADS=12`` in a fresh clone at commit 25f6208 with ``build`` linked to an empty folder: clock tree 105 s, global route 381 s, detailed route 1,118 s, timing ECO 2,513 s. Every figure of the first build up to the end of its timing ECO came out the same (the clock-tree balance lines, the global-route slack, the ECO's rounds and its end at -0.093 ns and +0.030 ns), so the figures below hold for both builds. The sign-off figures are from the second build only.

Clock tree and routing
----------------------

The clock-tree stage repeated the trial of the same commit on the first run's scan database: 1,955 buffers removed below the 227 gates and 1,441 added; balance rounds of 1,030, 11 and 1 ``sg13g2_buf_2`` stages, registers 1.828 to 2.218 ns and latest 2.170 ns at slow on placement estimates; 1,457 hold buffers for 1,012 hold endpoints; then setup +0.069 ns and hold +0.027 ns (fast). After the global-route repair the flow's timing (scheduler held to 70% of the period) was setup -0.125 ns and hold -0.300 ns at fast (the route stage repairs those on its extraction); the detailed route ended with 0 violations and 0 antenna nets. On the timing ECO's first extraction the routed design had setup -0.852 ns at slow and hold -0.012 ns at fast, with 17 slew and capacitance misses.

The late tail that the first run's extracted wires showed (registers to 2.805 ns at slow on its final database) is shorter: at the ECO's start the ``clk`` leaves spread from 1.886 to 2.571 ns at slow around a median of 2.299 ns on the flow's extraction, and the speed-up upsized 19 buffers. This is not ``make check-clock``'s figure, which the final database gives.

Three tries of the timing ECO
-----------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - ECO
     - Outcome
   * - 3cf8ae0
     - late leaves sped up, no balance; spare hold delay cells taken out (0.06 ns margin)
     - 606 of 2,162 delay cells taken out; hold repair found 64 endpoints and put in 63 delay cells; the detailed router stopped with no access point (DRT-0073) on the input pin of 17 of the 63
   * - 5d520d0
     - as above, and each cell without pin access mirrored in its row before the router runs again
     - the same 17 cells; after mirroring, 29 cells without pin access, and the stage stopped
   * - 256843b
     - late leaves sped up, no balance, no removal
     - hold repair found its endpoints and put in 61 delay cells; the first round's detailed route finished in 242 s with every pin reached, and antenna repair in 220 s; after round 1 the flow's extraction gave setup -0.224 ns (TNS -2.029 ns) at slow, hold +0.144 ns at slow and +0.030 ns at fast, 13 slew and capacitance misses; round 2 repaired in 96 s and the stage ended after 2,622 s at setup -0.093 ns (TNS -0.602 ns) at slow and hold +0.127 ns at slow and +0.030 ns at fast, on the flow's extraction with the scheduler held to 70% of the period (the first run's ECO ended at -0.236 ns and +0.022 ns); the electrical ECO was running when this record was written, and the run has no sign-off verdict

Each try with the removal, the two trials on the first run's routed database included, ended with new delay cells that the router cannot reach (34, 17 and 17 cells), and the first run's ECO, without the removal, put in 79 and met none; mirroring made it worse. Without the removal the same routed database routed its 61 new delay cells at once, so the removal is what leads there. The mechanism was not found: the cells' placement against the supply straps and their neighbours was not read. The removal is out of the ECO, so the hold cell goal keeps the count that repair leaves.

Sign-off
--------

The electrical ECO, the final database, the GDS, sign-off of both configurations and the own checks followed in the second build. Setup and hold are sign-off's worst slack of each mode and corner.

.. list-table:: Release 1.1 second run (build of 25f6208), sign-off figures
   :header-rows: 1

   * - Figure
     - Final database
     - IR ECO database
     - Release 1.1 first run, final (3960fea)
   * - Verdict
     - SIGNOFF FAIL: 27 passed; failed: clocks (the clock pin slew's pending row fails, nothing fails under it); open: goals (power)
     - SIGNOFF FAIL: 28 passed; failed: clocks (the same row); open: goals (power)
     - SIGNOFF FAIL: clocks (slew 217.96 ps), goals (power)
   * - Virus power (goal at most 116 mW)
     - 117.81 mW; clock network 18.25 mW
     - 117.86 mW; clock network 18.26 mW
     - 118.90 mW; clock network 19.4 mW
   * - Cell area (goal at most 990,000 um2)
     - 961,730 um2
     - 961,763 um2
     - 967,576 um2
   * - Hold delay cells (goal at most 1,500)
     - 2,223
     - 2,223
     - 1,783
   * - Setup WNS func, slow / typical / fast (ns; goal at slow at least +0.072)
     - +0.097 / +1.519 / +2.199
     - +0.097 / +1.517 / +2.198
     - +0.095 / +1.502 / +2.197
   * - Setup WNS shift, slow / typical / fast (ns)
     - +2.842 / +4.592 / +5.586
     - +2.852 / +4.598 / +5.589
     - +2.701 / +4.497 / +5.525
   * - Hold WNS func, slow / typical / fast (ns)
     - +0.166 / +0.097 / +0.042
     - +0.171 / +0.095 / +0.036
     - +0.148 / +0.091 / +0.041
   * - Hold WNS shift, slow / typical / fast (ns)
     - +0.183 / +0.109 / +0.052
     - +0.183 / +0.109 / +0.051
     - 
   * - ``clk`` skew over all sinks, slow / typical / fast (``make check-clock``; limit 0.6 ns)
     - 0.638 (fail) / 0.421 / 0.315
     - 0.642 (fail) / 0.423 / 0.314
     - 0.920 (fail) / 0.685 (fail) / 0.558
   * - ``clk`` sinks at slow
     - SRAM clock pins 1.815 to 2.033 ns, registers up to 2.452 ns (``u_score.g_side[1]``)
     - SRAM clock pins 1.820 to 2.036 ns, registers up to 2.462 ns
     - SRAM clock pins 1.885 to 2.064 ns, registers up to 2.805 ns
   * - ``clk`` insertion, slow / typical / fast (limit 3.0 ns)
     - 2.452 / 1.593 / 1.118
     - 2.462 / not read / not read
     - 2.805 / 1.907 / 1.393
   * - ``ctrl_clk`` skew at slow, and its mean insertion against ``clk``'s
     - 0.516 ns; -0.048 ns
     - 0.516 ns
     - 
   * - IR drop at the virus power
     - 8.15 mV (0.679%)
     - 6.80 mV (0.567%), under the ECO's 7.5 mV
     - 8.14 mV; 6.86 mV handed off
   * - Other own checks
     - floorplan, four-state, BIST fault detection (4 runs) and scan shift (8 chains) pass
     - BIST fault detection, scan shift and the hand-off view checks pass
     - 

By class, from sign-off's per-instance power of the final database (``scripts/power_by_class.py``): clock trunk 3.27 mW (184 cells), register branches 5.13 mW (834), SRAM branches 0.35 mW (60), gated branches 9.06 mW (1,924 cells, 779 of them ``sg13g2_buf_8`` and 661 ``sg13g2_buf_4``), flops 29.52 mW, macros 57.16 mW, hold delay cells 0.59 mW (2,222 off the tree), data buffers 6.60 mW (6,661 cells, 5,308 of them ``sg13g2_buf_2``), other logic 6.13 mW. The data buffers' power was summed by the net at the root of each buffer tree: it spreads over 2,497 nets, the largest 0.092 mW (``bank_rd_data[369]``), so no single net repair would recover much. Dropping the per-leaf trim took 1.09 mW off the first run's power; the 1.81 mW still over the goal is most likely in the gated branches, which were not changed again.

What it shows
-------------

- The clock pin slew miss of the first run is gone with the span limit on gated leaf groups (sign-off's ``clocks`` check passes every item but the pending row that expected the miss).
- The skew at slow went from 0.920 to 0.638 ns. The earliest sinks are SRAM clock pins and the latest registers are ``u_score.g_side[1]`` behind ``clkgate_79``; on the flow's extraction of the routed database the SRAM pins led the latest register by 0.685 ns. The ECO of commit 04a95f3 raises SRAM leaves that lead by more than 0.55 ns on extracted wires (run record "Hold repair on global-route wires, and SRAM leaves raised after routing").
- Hold delay cells rose from 1,783 to 2,223, since no cell is taken out after routing and the clock tree's hold repair on placement estimates was followed by a second one at global route; commit 04a95f3 repairs hold once, at global route.

