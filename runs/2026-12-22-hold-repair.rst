Hold repair on global-route wires, and SRAM leaves raised after routing
======================================================================

Release 1.1 has a goal of at most 1,500 hold delay cells. The release 1.1 second run, built again in a fresh clone at commit 25f6208 (flow identical to 256843b) with ``build`` linked to an empty folder at ``FLOW_THREADS=12``, put in 1,458 delay cells at the clock-tree stage and 704 more at global route, 2,162 before its timing ECO. This record reads where they went and what the two changes of commit 04a95f3 gained. Each trial ran the clock-tree and global-route stages alone, at 3 threads, on that run's scan database, so only the hold repair differs; the counts are of ``sg13g2_dlygate4sd3_1`` in each stage's netlist.

Where the delay cells went
--------------------------

At the clock-tree stage the repair works on placement estimates. On global-route wires the same design then had hold misses of up to -1.024 ns, and the global-route repair found 632 endpoints short of its 0.05 ns margin. The clock tree's arrivals move between the two estimates, so cells put in for one set of arrivals were not those that the other needed.

.. list-table:: Hold repair, judged after the global-route repair (flow's global-route parasitics)
   :header-rows: 1

   * - Trial
     - Delay cells
     - Hold endpoints at global route
     - Setup WNS, slow (ns)
     - Hold WNS slow / fast (ns)
     - Overflowing tiles after repair
     - Design area (um2, macros included)
   * - Both repairs at 0.05 ns (25f6208, 12 threads)
     - 2,162 (1,458 at the clock tree)
     - 632
     - -0.125
     - -0.118 / -0.300
     - 8
     - 1,895,808
   * - Global route only, 0.05 ns
     - 1,791
     - 1,442
     - -0.112
     - +0.034 / -0.045
     - 9
     - 1,891,443
   * - Global route only, 0.02 ns (04a95f3)
     - 1,550
     - 1,220
     - -0.104
     - +0.001 / -0.023
     - 7
     - 1,887,398

The setup and hold repair of the global-route stage took 482 s and 369 s in the two trials. The counts below follow each chain of delay cells from its first cell to the pins it reaches, and give those pins by kind and by the chain's length:

.. list-table:: Pins reached through delay cells
   :header-rows: 1

   * - Trial
     - SRAM inputs (one cell / two)
     - Scan inputs (one / two / three)
     - D inputs (one / two / three)
   * - Both repairs at 0.05 ns
     - 136 / 404
     - 286 / 49 / 30
     - 374 / 64 / 65
   * - Global route only, 0.05 ns
     - 204 / 328
     - 207 / 47 / 0
     - 397 / 0 / 0
   * - Global route only, 0.02 ns
     - 264 / 258
     - 142 / 45 / 0
     - 300 / 0 / 0

The SRAM inputs take two cells where one leaves them just under the margin. The path into ``u_rbank[0].u_bank.u_sram.u_macro/A_DIN[24]`` of the second trial, on global-route wires: the collar register ``macro_din[24]`` is clocked at 1.740 ns at slow through the bank's write gate, the SRAM at 1.767 ns through four buf_2 balance stages; the library hold is 0.942 ns at slow and 0.368 ns at fast, and the two delay cells take 0.582 and 0.614 ns at slow, 0.249 and 0.263 ns at fast. The slack is +0.654 ns at slow and +0.274 ns at fast, so one cell would leave +0.040 and +0.011 ns, under the 0.05 ns margin. The timing ECO holds 0.03 ns on extracted wires after routing in any case, so the global-route margin is now 0.02 ns (``route(hold_margin)``).

Global-route wires do not time the tree better
----------------------------------------------

A balance of the clock leaves on global-route wires was measured before it was tried. On the routed database of the same run, each ``clk`` leaf's mean sink arrival at slow was taken three ways: on the flow's placement estimates (``scripts/clock_estimate.tcl``), on the flow's extraction of the detailed route (nominal capacitance times 1.12), and on the global-route database with the global route run again and its parasitics:

.. list-table:: Extracted minus estimated leaf arrival, 1,298 leaves, slow corner (ns)
   :header-rows: 1

   * - Estimate
     - Least
     - 1st percentile
     - 10th
     - Median
     - 90th
     - 99th
     - Most
   * - Placement
     - 0.157
     - 0.175
     - 0.249
     - 0.312
     - 0.414
     - 0.490
     - 0.554
   * - Global route
     - -0.541
     - 0.060
     - 0.107
     - 0.179
     - 0.335
     - 0.532
     - 0.605

The global-route estimate is nearer on average but spreads wider (0.228 ns from the 10th to the 90th percentile against 0.165), so a balance on it would not narrow the extracted skew, and it was not tried. The tail of the first release 1.1 run (99th percentile 0.985 ns) is gone with the tree of 8f38712; the nets that differ most are still the long level nets of the scheduler queue and word gates (``clkgate_59_2_0_net``, 1,811 um, 0.218 ns later extracted; ``clkgate_218_2_1_net``, 2,115 um, 0.165 ns).

SRAM clock pins after routing
-----------------------------

On the same extraction the sinks of ``clk`` at slow lay from 1.886 ns (``u_rbank[3]``'s SRAM) to 2.571 ns (registers of ``u_score.g_side[1]`` behind ``clkgate_79``): 0.685 ns, over the 0.6 ns skew limit of ``make check-clock``. Every sink before 2.05 ns is an SRAM clock pin (14 pins), the earliest register is at 2.060 ns, and 197 sinks lie after 2.50 ns, so the late end is broad and the early end is a few SRAM leaves. The new ``raise_early_macros`` (``flow/tree.tcl``), run on that database and extraction as a test, put one ``sg13g2_buf_2`` stage at a time ahead of each SRAM buffer that led the latest register by more than 0.55 ns (``cts(macro_skew)``): 7 stages on 6 SRAM leaves, and the SRAM clock pins then lay from 2.025 to 2.119 ns, 0.546 ns before the latest register. The timing ECO now runs it after the speed-up of late leaves in each round, ahead of its hold repair, which puts in what the later SRAM clocks need at their inputs. Its cost in delay cells was not measured before the release run.

Not tried: scan chains ordered by clock leaf (the scan inputs still take 187 pins' worth of delay cells in the second trial), and SRAM leaves aimed further ahead, which the skew limit over all sinks does not allow.
