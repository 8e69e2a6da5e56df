Release 1.1, second run: the new gated branches and the timing ECO without the trim
=====================================================================================

This run builds release 1.1 again with the clock tree of commit 8f38712 (gated leaf groups cut within 150 um, gated levels halved while they span more than 400 um, a buffer beside each gate whose leaf buffers lie far) and a timing ECO without the per-leaf trim (run record "Clock arrivals on extracted wires, and the tree changes that follow"). It has not reached sign-off when this record was written; what it decided so far is below.

How it ran
----------

``make route`` at ``FLOW_THREADS=12`` in a fresh clone at commit 8f38712 with ``build`` linked to an empty folder, on a machine of the same kind as the first run's but faster: synthesis 30 s, floorplan 23 s, placement 168 s, scan 27 s, clock tree 116 s, global route 534 s, detailed route 1,162 s. Then ``make signoff SIGNOFF_FLAGS=--record`` in the same folder at each later commit, which kept every stage up to detailed route by its content stamps, since no file that those stages read changed.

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
