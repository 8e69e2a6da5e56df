Closure run: every class of the first pass at its cause
=======================================================

This run rebuilt the design from an empty build folder with the flow of commit c41a29d (RTL unchanged since 832e991), in a fresh clone: ``FLOW_THREADS=8 make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``. The make was started at d81f43e, stopped as the routed stage began, and started again at c41a29d, which changes only the stage that the final database comes from. Every stage up to global route was kept by its content stamp, and the routed stage ran from the start. It then took the routed database through the ECO stage (commit d83b9a2, ``make eco``, then ``make signoff FINAL_FROM=eco``), described in the second part. Figures name the part they come from.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Class in the first pass
     - Cause found
     - Fix in this run
   * - rtl: 883 RTL registers without a partner
     - Synthesis mapped unpacked arrays after optimization had merged their words, so a register took one flat index (``u_frontend.abs_x[0][11]`` for ``abs_x[1][1]``).
     - ``memory_collect`` and ``memory_map`` run right after elaboration (commit 531af6e). A probe of the rtl check on the placed database passed 7 of 7 items, and so did the whole run.
   * - setup -0.501 ns at ``u_spread.phase[1]``
     - Repair strung six ``sg13g2_buf_1`` cells on the select net and on the core reset (recovery), and an ``sg13g2_a21oi_1`` drove 155 fF to a far ``bank_wr_data`` register.
     - ``sg13g2_buf_1`` is kept out of repair, with 20% slew and capacitance margins. The buffer strings are gone, but the last gate to the far register is still weak after routing (see below).
   * - SRAM pin slew and capacitance
     - Delay cells driving SRAM inputs over long wires; read data routed far, with diodes, past the 64 fF of A_DOUT.
     - Repair again after hold repair at global route, and the margins above. SRAM input slews pass; 5 A_DOUT pins stay over 64 fF (at most 68.6 fF).
   * - clock skew 0.777 ns at slow
     - Part of it was the check itself, which counted an antenna diode as the earliest sink; without diodes the first pass had 0.640 ns. The SRAM leaves were balanced on placement estimates.
     - Each SRAM gets a clock buffer one level above its collar leaf, leaf drivers farther than 60 um from their sinks move to them (161), and the trim speeds late paths before it delays early leaves. Skew is 0.681 ns at slow (below).
   * - clock pin slew 283 ps at typical
     - The leaf driver of ``u_rbank[6]``'s collar stood 340 um away, across the macro, from its registers.
     - The leaf-driver move above. The clocks check passes its slew items.
   * - hold at SRAM inputs, 2,593 hold cells
     - The SRAMs' hold time at the slow corner is 0.4 to 1.0 ns and grows with the data slew, and the collar registers behind the write gate were clocked up to 0.57 ns before their macro.
     - The macro's own buffer clocks it about one buffer delay ahead of its collar. With it one level above the leaf, the tree stage added 2,251 hold cells; two levels above gave 1,950, but put the SRAM pins 0.4 ns ahead of the median arrival and the skew at 0.545 ns on placement estimates, too close to the limit.
   * - antenna, 23 nets
     - One repair round after detailed routing.
     - Repair at global route with a ratio margin of 30 over five iterations, and up to three rounds after detailed routing: 176, then 12, then 2 nets, then none. The antenna check passes.

Two ideas were tried and dropped in development runs before this one. A wire limit of 800 um for ``repair_design`` put 709 buffers on long nets at global route: setup went from -0.528 to -0.937 ns there, timing repair then took 1,278 s, and the south band had 14 overflowing tiles. The resizer reports that buffers pay only above 1,447 um, so the limit is now 1,500 um. A trim of the clock leaves on global-route parasitics stopped the stage with EST-0104 (inconsistent parasitics) and was removed.

Stages of the routed part
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 87 s
     - 35,397 cells, 678,425 um2, 8,841 flops
   * - placement
     - 470 s
     - setup +0.138 ns (slow), 54% utilization
   * - clock tree
     - 315 s
     - 12 SRAM clock buffers, 161 leaf drivers moved, no trim buffers needed; 2,251 hold cells
   * - global route and repair
     - 1,176 s
     - 4 overflowing tiles, 10 after repair, all in the south band; setup -0.231 ns (slow), hold -0.079 ns (fast, one endpoint)
   * - detailed route
     - 4,646 s
     - global route again with 0 overflow; detailed route 1,807 s to 0 violations; three antenna rounds
   * - final database
     - 118 s
     - flow's extraction: setup -0.466 ns (slow, with the scheduler's own 5.0 ns budget), hold -0.045 ns (slow), -0.134 ns (fast)

Sign-off of the routed part
---------------------------

``signoff run signoff/tarifa_sm.toml -j 10 --record`` gave SIGNOFF FAIL: 24 checks passed, slack and electrical were open, and rtl, antenna and clocks failed only because their pending rows were stale (``nothing fails under the pending row``): the checks themselves passed. DRC (main and well rules) and LVS passed, power was 123.10 mW and the IR drop 8.27 mV (0.69%).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - -0.753 (13 endpoints)
     - +0.018
   * - func, typical
     - +1.384
     - -0.058 (4 endpoints)
   * - func, fast
     - +2.132
     - -0.116 (15 endpoints)
   * - shift, slow
     - +3.546
     - +0.111
   * - shift, typical
     - +5.006
     - +0.045
   * - shift, fast
     - +5.805
     - -0.025 (4 endpoints)

The worst setup path still runs from ``u_spread.phase[0]`` to ``bank_wr_data[163]``: the last gate, ``_49895_`` (``sg13g2_a21oi_1``), drives 233 fF to a register placed at its bank, with a 3.0 ns edge (slew limit 2.507 ns, 17 pins over) and a 0.78 ns setup time at the register. The hold misses are SRAM address inputs of ``u_tstore.u_tmem[1]`` and four scan hops in ``u_frontend``.

Own checks: floorplan, four-state, BIST fault detection and scan shift (8 chains, 1,106 and 7 x 1,105 flops) passed on the final netlist. ``make check-clock``: insertion 2.809 ns at slow; skew 0.681 ns at slow (fails the 0.6 ns limit), 0.522 ns typical and 0.453 ns fast. The earliest sink is a collar register of ``u_rbank[7]`` behind its write gate (2.128 ns) and the latest a scheduler register (2.809 ns); the SRAM clock pins lie at 2.338 to 2.754 ns.

The ECO stage on the routed database
------------------------------------

The ECO stage of commit d83b9a2 (``make eco``, one round) took the routed database above in 3,366 s at 8 threads. On the flow's own extraction it upsized 45 leaf buffers of the tree and added 113 trim buffers, put 54 buffers on nets with slew or capacitance misses, resized 32 cells for setup and added 176 hold buffers. It routed 434 nets again, and detailed routing reached 0 violations in 1,259 s; antenna repair went from 9 nets to 1 and then none.

``make signoff FINAL_FROM=eco`` (commit 6d70aee) then ran the whole sign-off on the ECO's database. The machine was shut down while its drc check was still running, so the run has no verdict line and its report folder was lost. These are the check results that had been printed by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Routed database (c41a29d)
     - ECO database (d83b9a2)
   * - slack, setup
     - -0.753 ns, func slow, 13 endpoints
     - -0.137 ns, func slow, 12 endpoints (TNS -0.847 ns), ``u_spread.phase`` to ``bank_wr_data[354]``
   * - slack, hold
     - -0.116 ns, func fast, 15 endpoints
     - met at every corner in both modes
   * - electrical, slew
     - 17 pins, at u_spread's weak gates
     - 3 pins at slow (``u_tstore.u_tmem[1]`` A_REN 0.869 ns against 0.595; ``macro_addr[2]`` D 2.574 ns against 2.507), 1 at typical
   * - electrical, capacitance
     - 5 SRAM read data pins, at most 68.6 fF against 64
     - 4 pins, at most 68.78 fF
   * - rtl, antenna, clocks, lvs, power, ir, gatesim, coverage, mutants, equiv
     - pass (rtl, antenna and clocks failed on stale pending rows)
     - pass
   * - drc
     - pass
     - not finished

Cause of the ECO's remaining misses
-----------------------------------

The ECO repaired against the flow's extraction at nominal resistance and capacitance. Sign-off's slow corner scales wire capacitance by 1.12 and its fast corner by 0.88, so every long net that the ECO left at a few tens of picoseconds of slack, or a few femtofarads under a limit, was short of it at sign-off. The remaining setup endpoints are all on the long nets from ``u_spread``'s response gates to ``bank_wr_data``, and the capacitance misses are SRAM read data pins whose extracted load the ECO read under 64 fF. Commit 414ddd5 extracts each corner in its own child session with the same scaling (``EXTRACT_CAP``, ``adjust_rc`` in ``flow/extract.tcl``), so that the ECO repairs what sign-off will see. Commit af12a5e lets the ECO take a second round when the first leaves a setup, hold, slew or capacitance miss on its new wires. The release run (run record "Release 1.0: whole sign-off of both configurations") is the first whole run with both.
