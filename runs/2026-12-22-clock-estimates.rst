Clock arrivals on extracted wires, and the tree changes that follow
===================================================================

The release 1.1 run (run record "Release 1.1: clock tree power and area recovery") balanced its clock leaves at the clock-tree stage to 0.531 ns of skew on placement estimates, and its final database had 0.920 ns at slow on extracted wires. Between the two, its timing ECO added 1,732 ``sg13g2_buf_2`` trims and the setup WNS went from -0.046 ns after the global-route repair to -1.344 ns on the first extraction of the routed design. This record finds where the estimates and the extracted wires part, and gives the changes made to the clock-tree stage and the timing ECO for the next run, with the trials that chose them.

How it was measured
-------------------

``scripts/clock_estimate.tcl`` reads one database, times the ``clk`` tree at the slow corner on the flow's placement estimates (``set_wire_rc -clock`` over Metal3 to Metal5), then on a given extraction, with the source latency at zero, and compares each leaf's mean sink arrival and each tree net's cell delay, wire delay and output slew. It ran on the detailed-route database of the release 1.1 run (commit 3960fea), with an extraction by ``flow/extract.tcl`` at the slow corner's capacitance scale of 1.12, as the timing ECO makes it.

What differs
------------

Over the 1,192 leaves of ``clk``, the extracted mean arrival was later than the estimate by 0.153 ns at the least, 0.224 ns at the 10th percentile, 0.294 ns at the median, 0.363 ns at the 90th percentile, and 0.985 ns at the 99th (0.990 ns at most). The leaf wires themselves agree to within 0.02 ns at the median; the difference builds up above them. The nets that differ most:

.. list-table:: Release 1.1 routed database, slow corner: estimated against extracted
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Half perimeter (um)
     - Cell delay, estimated / extracted (ns)
     - Wire delay, estimated / extracted (ns)
   * - ``clkgate_61_driver_net`` (scheduler queue 2 gate)
     - buf_8
     - 3
     - 1,894
     - 0.264 / 0.353
     - 0.077 / 0.496
   * - ``clkgate_59_driver_net`` (scheduler queue 0 gate)
     - buf_8
     - 3
     - 1,885
     - 0.262 / 0.330
     - 0.076 / 0.512
   * - ``u_sched.g_slot[6].u_gate.gated_clk``
     - slgcp_1 (the gate)
     - 3
     - 446
     - 0.496 / 0.759
     - 0.008 / 0.025
   * - ``u_sched.g_slot[5].u_gate.gated_clk``
     - slgcp_1
     - 3
     - 386
     - 0.488 / 0.723
     - 0.007 / 0.023
   * - ``clkgate_218_0_14_net`` (the leaf that failed the clock pin slew)
     - buf_8
     - 8
     - 456
     - 0.236 / 0.350
     - 0.028 / 0.111

Each of the three scheduler queue gates clocks 129 registers spread from x = 1,151 to 3,358 um; the rebuild of the gated branches cut them by count into 16 leaf groups under two level buffers, and the driver beside the gate reached both across 1.9 mm. The scheduler slot gates, weak cells, drove their three leaf buffers 400 um away directly, and their delay follows their load, which the estimate puts too low. These leaves were the 96 whose difference exceeds 0.4 ns; 48 of them lie under the queue gates. So the tail, not the middle, set the extracted skew, and the ECO's trim padded every other leaf towards it.

A wire model does not remove the tail
-------------------------------------

The same script, with ``CLOCK_RC`` set, tried other clock wire models on the same database. The spread of the difference is what a balance on estimates cannot see:

.. list-table:: Extracted minus estimated leaf arrival, slow corner (ns)
   :header-rows: 1

   * - Clock wire model (kohm/um, pF/um)
     - 1st percentile
     - 10th
     - Median
     - 90th
     - 99th
   * - The flow's: Metal3 to Metal5 layers
     - (min 0.153)
     - 0.224
     - 0.294
     - 0.363
     - 0.985
   * - The platform's clock default, 2.486e-3, 1.448e-4
     - (min -0.402)
     - 0.046
     - 0.116
     - 0.253
     - 0.746
   * - 1.5e-3, 2.0e-4
     - (min -0.398)
     - -0.078
     - -0.017
     - 0.102
     - 0.587
   * - 2.5e-3, 2.0e-4
     - (min -0.882)
     - -0.275
     - -0.166
     - 0.005
     - 0.399
   * - 3.5e-3, 2.0e-4
     - (min -1.213)
     - -0.499
     - -0.333
     - -0.122
     - 0.192
   * - 2.0e-3, 2.5e-4
     - (min -1.028)
     - -0.444
     - -0.329
     - -0.162
     - 0.210

The flow's model has the narrowest middle (0.139 ns from the 10th to the 90th percentile); every heavier model shortens the tail only by overestimating most leaves, and none brings the 99th percentile near the median. The model stays; the long nets go.

Changes for the next run
------------------------

- Gated branches (``flow/tree.tcl``, settings in ``flow/setup.tcl``): leaf groups are cut within 150 um of half perimeter, splitting at the widest gap, so no leaf buffer reaches a stray register (the clock pin slew miss); upper levels are cut within 400 um where that still halves the level, and a level that spans more than 400 um is halved again; a gate whose leaf buffers lie more than 100 um from it drives one buffer beside it.
- Timing ECO (``flow/eco.tcl``, commit 3cf8ae0): the per-leaf trim is gone. On extracted wires, each leaf more than 0.15 ns after the median gets ``sg13g2_buf_8`` (``cts(trim_strong)``) on its path from the root, balance stages left alone. The early leaves are not padded in the ECO (see the trials below). The ECO also takes out hold delay cells whose worst hold slack, less their own delay, stays above 0.06 ns at both corners.

Trials of the timing ECO
------------------------

Two trials ran the timing ECO of 95637c3 on the detailed-route database of the release 1.1 run, with the leaves balanced on extracted wires, SRAM leaves in, after the late leaves were sped up. Figures are from their logs; the worktrees and logs were on a machine that is gone.

- SRAM leaves 0.15 ns ahead of the registers' window, ``sg13g2_buf_16`` for the speed-up: ``repair_timing -hold`` found 687 hold-violating endpoints and put in 622 delay cells, against 79 in the release 1.1 run's ECO; the detailed router then stopped with no access point (DRT-0073) on the input pins of 34 of the new delay cells.
- SRAM leaves 0.20 ns ahead, ``sg13g2_buf_8``: 30 buffers upsized; the balance padded 480 drivers with 738 stages, and registers came out at 2.066 to 2.885 ns, 99th percentile 2.876 ns, the old tree's tail, so the window followed the tail and the SRAM clock pins moved about 0.5 ns later; 308 hold delay cells were taken out, then 752 hold-violating endpoints got 677 new delay cells and the router stopped on DRT-0073 again. A step that moved the cells without access and routed their nets again incrementally crashed in the global router (``unordered_map::at``), and was dropped.
- A timing-only check on the release 1.1 final database, without the balance, took out 481 of 1,783 hold delay cells with the hold WNS staying at or above zero at both corners.

Not run: which of the balance and the removal caused the hold misses was being measured when that machine went away. The balance moves the capture clock of every padded leaf later by up to 0.5 ns, which alone accounts for misses of that size at the SRAM inputs; so the ECO keeps the removal and drops the balance, and the skew that the tree leaves on extracted wires is what the release run reports.

Trials at the clock-tree stage
------------------------------

Each trial ran the clock-tree stage alone, at 3 or 4 threads, on the scan database of the release 1.1 run, so only the tree differs. Figures are the stage's own log lines, on placement estimates at slow.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers below the gates
     - Balance stages (three rounds)
     - Registers after the balance (ns)
     - Hold delay cells
   * - Release 1.1 run (3960fea)
     - 1,152
     - 1,010
     - 1.827 to 2.198, latest 2.178
     - 1,340
   * - Leaf reach 120 um, gate reach 100 um (not committed)
     - 1,470
     - 878
     - 1.727 to 2.130, latest 2.067
     - 1,470
   * - Leaf reach 150 um (95637c3)
     - 1,361
     - 850
     - 1.725 to 2.102, latest 2.070
     - not counted
   * - Leaf reach 150 um, levels halved beyond 400 um (8f38712)
     - 1,441
     - 1,042
     - 1.828 to 2.218, latest 2.170
     - 1,458

The halving adds levels to the three queue branches and the far slot branches, so they arrive later on estimates and the balance pads more of the rest: 192 more stages than without it. It was kept because the tail that it removes is what the extracted wires showed, and the clock-tree stage cannot see that tail. The hold delay cell count rises at this stage with the changes; the ECO's removal of spare ones is meant to take that back.
