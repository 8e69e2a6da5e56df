Release 1.1, third run: hold repaired at global route, SRAM leaves raised after routing
=======================================================================================

This run builds release 1.1 with the hold repair of commit 04a95f3 (every hold delay cell put in at global route, at a 0.02 ns margin, none at the clock tree) and the SRAM leaf raise in the timing ECO (run record "Hold repair on global-route wires, and SRAM leaves raised after routing"). Its sign-off showed three faults in the ECO stages, which commits 1e126c3, 6eb22f8 and 77b1d70 mend; the ECO and later stages then ran again on the same detailed-route database.

How it ran
----------

``make signoff SIGNOFF_FLAGS=--record`` at ``FLOW_THREADS=12`` in a fresh clone at commit 04a95f3 with ``build`` linked to an empty folder: synthesis 32 s, floorplan 20 s, placement 158 s, scan 23 s, clock tree 99 s, global route 784 s, detailed route 1,536 s, timing ECO 1,140 s, electrical ECO 488 s. The sign-off of the final database ran; the IR ECO stopped (see below), so the IR ECO configuration was not signed off in this build.

The global-route stage repeated the trial of the run record above to the digit (1,550 delay cells, setup -0.104 ns, hold +0.001 / -0.023 ns, 7 overflowing tiles), at 12 threads where the trial ran at 3.

The detailed route
------------------

On the timing ECO's first extraction the routed design had setup -0.877 ns at slow and hold -0.212 ns at slow and -0.107 ns at fast (the 25f6208 build: -0.852 ns and -0.012 ns). Its ``clk`` leaves lay from 1.959 to 2.770 ns at slow around a median of 2.277 ns (25f6208: 1.886 to 2.571 ns around 2.299 ns). The late end is the first scheduler queue's branch: the net from the buffer beside ``u_sched.g_queue[1]``'s gate to its two level buffers, 1.8 mm apart, carried 0.579 pF on this build's wires against 0.422 pF on those of 25f6208, and the far level buffer's stage took 0.644 ns against 0.395 ns. In both builds' clock-tree databases that net has the same driver and loads at the same places (the 25f6208 build's global route added an antenna diode to it), so the difference comes from its routing, after a hold repair that differed between the builds; the long gated level nets stay the weak point of the tree (run record "Clock arrivals on extracted wires, and the tree changes that follow").

Trials made on this database, each in a session of its own on the flow's extraction at slow: upsizing every buffer on the late leaves' paths to ``sg13g2_buf_16`` (175 buffers) brought the latest register to 2.581 ns but the earliest SRAM clock pin to 1.764 ns, since the trunk is shared; upsizing only below the gates (179 buffers) brought the latest to 2.693 ns. Neither narrows the spread, and neither is in the flow.

The first ECO and its faults
----------------------------

The timing ECO of 04a95f3 upsized 54 buffers and raised all twelve SRAM leaves with 32 ``sg13g2_buf_2`` stages, since each led the latest register (2.770 ns) by more than 0.55 ns. It ended at setup -0.156 ns (TNS -0.911 ns) at slow and hold +0.032 / +0.029 ns on the flow's extraction, with 2,126 delay cells: 576 more than global route left. The electrical ECO then put a ``sg13g2_buf_4`` in front of ``u_rbank[7]``'s ``A_DIN[27]`` (slew 132% of its limit at slow), which left the flow's hold at -0.030 ns at slow and -0.054 ns at fast, and did not repair it.

Sign-off of that final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - 04a95f3 build, final database
   * - Verdict
     - SIGNOFF FAIL: 26 passed; failed: slack (hold), clocks (the slew pending row, under which nothing fails), goals (setup WNS at slow +0.039 ns against at least +0.072; power 118.03 mW against at most 116)
   * - Hold func, slow / typical / fast (ns)
     - -0.007 / -0.029 / -0.040, one endpoint of 19,452: ``u_rbank[7].u_bank.macro_din[27]`` to the SRAM's ``A_DIN[27]``
   * - Setup func, slow / typical / fast (ns)
     - +0.039 / +1.425 / +2.153; worst path ``u_spread.phase[0]`` to ``u_spread.bank_wr_data[264]``, the same start as the 25f6208 build's worst (+0.097 ns to ``bank_wr_data[360]``)
   * - Shift, setup slow / typical / fast; hold slow / typical / fast (ns)
     - +2.688 / +4.493 / +5.525; +0.135 / +0.098 / +0.045
   * - ``clk`` skew over all sinks, slow / typical / fast (``make check-clock``)
     - 0.568 / 0.454 / 0.383, passed; earliest sink a register (``u_rbank[2].u_bank.macro_din[7]``, 2.038 ns at slow), SRAM clock pins 2.146 to 2.276 ns, latest ``u_sched.g_queue[1].entry[66]`` at 2.606 ns
   * - ``clk`` insertion, slow / typical / fast (ns)
     - 2.606 / 1.778 / 1.281
   * - Hold delay cells (``make check-hold-cells``)
     - 2,126, failed
   * - Cell area
     - 962,788 um2
   * - Power by class (mW)
     - trunk 3.27, register branches 5.14, SRAM branches 0.47 (92 cells), gated branches 9.21, flops 29.56, macros 57.16, hold delay cells 0.42, data buffers 6.65, other logic 6.14; 118.03 in all
   * - Other own checks
     - BIST fault detection and scan shift pass
   * - IR ECO
     - stopped in its hold repair: the resizer failed with RSZ-3009 (no loads) on the net from ``u_rbank[7].u_bank.macro_din[27]``

The three faults and their fixes:

- The raise took the SRAM clock pins past the earliest register (2.146 ns against 2.038 ns at sign-off): the registers alone spread 0.568 ns, so the SRAM stages bought no skew and cost delay cells. From 1e126c3 the SRAM leaves are raised no later than the earliest register when the registers spread further than the limit.
- The electrical ECO's buffers can take hold; from 1e126c3 a hold round follows its buffer rounds, with the timing ECO's 0.03 ns margin, placed and routed as the buffers are.
- From 6eb22f8, where the resizer's hold repair stops, a delay cell goes in front of each endpoint under the margin. Run once on this build's extracted detailed-route database, that code put delay cells in front of four SRAM inputs.

The first start of the second ECO (1e126c3) read an antenna diode on a trunk net as a register at 0.849 ns, so its limit came out at 1.92 ns and no SRAM leaf was raised; it was stopped in its first round. From 77b1d70 the diodes are left out: on this build's extraction the registers then lie from 2.129 to 2.770 ns at slow.

The second ECO
--------------

``make signoff SIGNOFF_FLAGS=--record`` at ``FLOW_THREADS=12`` in a fresh clone at commit 77b1d70, with a copy of the first build's folder up to detailed route, which its content stamps kept (no file that those stages read changed): timing ECO 1,031 s, then the electrical ECO, the final database and its sign-off. The IR ECO of that commit stopped as the first build's had (RSZ-3009 in its hold repair); commit b56bfa0 replaces that repair by a delay cell in front of each endpoint whose hold the IR ECO made worse. Its first run (at d4d5712, whose pending rows the final database's second sign-off read) stopped on a Tcl error in that new code (a counter named as an array of the script); commit e79bf80 renames it, and the IR ECO and its sign-off then ran through.

- Timing ECO, round 1: registers from 2.129 to 2.770 ns at slow, so the SRAM limit was 0.64 ns and 11 SRAM leaves got 20 stages; round 2 raised one more by one stage. It ended at setup -0.125 ns (TNS -0.960 ns) at slow and hold +0.049 / +0.027 ns on the flow's extraction, with 2,063 delay cells (the first ECO: 32 stages, 2,126 cells).
- Electrical ECO: 25 and 2 buffers, none left above 90% of a limit; hold then stood at -0.010 ns at fast, and the hold round put in 28 delay cells, after which hold was +0.041 ns at slow and +0.030 ns at fast and no pin was above 90% of a limit.

.. list-table:: Release 1.1 third run (77b1d70), final database, sign-off figures
   :header-rows: 1

   * - Figure
     - Final database
   * - Verdict, with the pending rows of 77b1d70
     - SIGNOFF FAIL: 27 passed; failed: clocks (the slew pending row, under which nothing fails), goals (setup WNS at slow +0.048 ns against at least +0.072; power 117.97 mW against at most 116)
   * - Verdict, with the pending rows of d4d5712 (slew and skew rows gone, a setup goal row added; same database)
     - SIGNOFF OPEN (not signed off): 28 passed; open: goals (power, setup margin)
   * - Setup func, slow / typical / fast (ns)
     - +0.048 / +1.430 / +2.155; worst path ``u_spread.phase[0]`` (fanout 8, 72 fF, 0.466 ns slew) to ``u_spread.bank_wr_data[264]``, the next +0.138
   * - Hold func, slow / typical / fast (ns)
     - +0.063 / +0.073 / +0.038 (at fast, the output ``s_axi_bresp[1]``; the worst register or SRAM endpoint +0.042 at ``u_rbank[0]``'s ``A_DIN[36]``)
   * - Shift, setup slow / typical / fast; hold slow / typical / fast (ns)
     - +2.692 / +4.494 / +5.526; +0.124 / +0.094 / +0.038
   * - ``clk`` skew over all sinks, slow / typical / fast (``make check-clock``)
     - 0.583 / 0.460 / 0.386, passed; earliest ``u_rbank[2].u_bank.macro_din[15]`` at 2.032 ns at slow, SRAM clock pins 2.084 to 2.171 ns, latest ``u_sched.g_queue[1].entry[66]`` at 2.615 ns
   * - ``clk`` insertion, slow / typical / fast (ns)
     - 2.615 / 1.784 / 1.285
   * - ``ctrl_clk`` skew at slow, and its mean insertion against ``clk``'s at slow / typical / fast
     - 0.519 ns; -0.139 / -0.121 / -0.090 ns (second run: -0.048 ns at slow)
   * - Hold delay cells (``make check-hold-cells``)
     - 2,091, failed: 1,550 from global route, 513 from the timing ECO, 28 from the electrical ECO. SRAM input pins behind two delay cells went from 258 at global route to 483, scan inputs behind delay cells from 187 to 268, D inputs from 300 to 325
   * - Cell area, cells
     - 962,051 um2; 47,132 placed
   * - Power by class (mW)
     - trunk 3.28, register branches 5.14, SRAM branches 0.43 (81 cells), gated branches 9.20, flops 29.57, macros 57.16, hold delay cells 0.41, data buffers 6.64, other logic 6.14; 117.97 in all; clock network 18.49 (sign-off's ``clock_power_mw``)
   * - IR drop at the virus power
     - 8.16 mV (0.680%)
   * - Other own checks
     - floorplan, four-state, BIST fault detection (4 runs) and scan shift (8 chains) pass

What it shows
-------------

- Every release 1.0 target holds again on the final database: the skew (0.583 ns) passes where the second run failed (0.638 ns), and so do hold and the clock pin slew. The skew has 0.017 ns of margin, and the registers alone set it; its late end is the first scheduler queue's long level net, whose routing changed between builds.
- The release 1.1 goals of cell area are met; power (117.97 mW), the setup margin (+0.048 ns against +0.072) and the hold cell count (2,091) are missed. The power is within 0.2 mW of the second run's, and the hold delay cells at global route (1,550) grow by a third in the ECOs, half of that at the SRAM inputs whose clocks the skew limit makes later.
- The setup miss is one path from ``u_spread.phase[0]``, a flop with eight loads, whose slack moved from +0.167 ns (second run, same endpoint) to +0.048 ns between builds; the timing ECO's margin is 0.03 ns on its own extraction, where its worst path is a scheduler path held to 70% of the period, so nothing in the flow aims at the goal's +0.072 ns.

The IR ECO's database
---------------------

At e79bf80 the IR ECO took 1,134 s: 361 nets routed again after its straps and clock buffer moves; on its own extraction two SRAM input endpoints (``u_rbank[7]``'s ``A_DIN[19]`` and ``A_DIN[16]``) had hold -0.009 and -0.008 ns at slow, worse than at its start, and each got one delay cell in front of it, after which no endpoint was worse than at the start (its worst hold at slow stayed at -0.017 ns on its own extraction, -0.013 ns at its start). Sign-off of that database (``signoff/tarifa_sm_eco.toml``):

- SIGNOFF OPEN (not signed off): 29 passed; open: goals (power 118.02 mW; setup WNS at slow +0.047 ns against +0.072). The IR goal of 7.5 mV is met at 6.81 mV (0.567%).
- Setup func +0.047 / +1.431 / +2.155 ns, hold func +0.086 / +0.072 / +0.038 ns; shift setup +2.701 / +4.499 / +5.529 ns, hold +0.117 / +0.090 / +0.038 ns (slow / typical / fast).
- ``make check-clock``: skew 0.581 / 0.459 / 0.388 ns, insertion 2.618 / 1.786 / 1.287 ns, passed. ``make check-hold-cells``: 2,093, failed. BIST fault detection, scan shift and the hand-off view checks pass. Cell area 962,133 um2, 47,143 cells.

