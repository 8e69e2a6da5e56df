Repair run: template store and front end mended, clock judged at the corners' RC
==================================================================================

This run builds a new layout for two RTL faults and two faults of the project's own clock check and hand-off views. The template store let a load that ended early or paused overwrite a complete set (commit a454932), and the front end dropped MAP_BUSY at a pixel framing error while the rows taken before it were still being written, so a BIST start could meet those writes (commit 0a3f886). ``scripts/check_clock.py`` extracted every corner on nominal wires, and the hand-off SPEF and Liberty took other RC factors than sign-off (commit 94951b8). Both now use sign-off's parasitics: nominal resistance, with the capacitance times 1.12 at slow and 0.88 at fast.

RTL and bench
-------------

Two new bench runs fail on the RTL of e289a37 and pass on the mended RTL (commit 13ad35a):

.. code-block:: text

   tpl_sets: ERROR STATUS 00000020 24 cycles after set virus completed: SET_READY is clear
   tpl_sets: ERROR window 0 (virus): no result word within 40000 cycles
   tpl_sets: ERROR window 2 (virus) word 0: got 033a0001 (... score 232 ...), expected 8cb9c001 (... score 231 ...)
   bist_drain: ERROR STATUS 00001040 at the idle check, 3 cycles after the error beat: MAP_BUSY is clear
   bist_drain: ERROR BIST_START accepted 3 cycles after a framing error, while the map writes were in flight
   [61228000] %Error: tsm_sram_256x48.sv:58: Assertion failed in tarifa_sm_tb.dut.u_rbank[0].u_bank.u_sram

The first mutant draw on the mended RTL left one control mutant alive: ``tpl_ready`` held high after a beat with ``tpl_last``. ``+test=tpl_sets`` now times a set's last beat against a scoring start and offers the next set back to back, which kills it (commit c2c4ad0). At commit fe06c34 the function checks passed: all twelve runs in 9.1 s of simulation, 99.8% of lines and 99.1% of branches, 29 of 30 mutants and 20 of 20 in control logic. ``make assertions`` passed its twelve runs and the two ``LANES`` = 4 runs. Sign-off allows twelve bench runs, so ``+test=reset_ctrl`` and ``+test=test_reset`` now share one.

How it ran
----------

``make signoff SIGNOFF_FLAGS=--record`` at ``FLOW_THREADS=11`` in a fresh clone at commit 94951b8 with ``build`` linked to an empty folder: synthesis 33 s, floorplan 23 s, placement 183 s, scan 26 s, clock tree 121 s, global route 887 s, detailed route 2,101 s (1,299 s of it antenna repair). Global route ended at setup +0.027 ns and hold -0.079 / -0.171 ns at slow and fast on its own estimates. On the timing ECO's first extraction the routed design had setup -1.610 ns at slow, on a scheduler path that the flow holds to 70% of the period (``u_sched.slot_grant[8]`` to ``u_sched.g_issue[5].issue_dy[2]``, a flop output of 0.271 pF and 1.4 ns slew before the ECO's repair), and hold -0.098 ns.

The timing ECO and the later stages then ran four times on copies of that detailed-route database, in fresh clones at the commits of the table below, at ``FLOW_THREADS=11``. The last ran at commit 6914893 (the ECO of ed8823b, and the sign-off configurations with the tap pads of the new outline): timing ECO 1,723 s, electrical ECO 1,221 s, then both sign-offs, the IR ECO and every own check.

The clock tree on routed wires
------------------------------

On the ECO's first extraction at slow (maximum RC) the registers of ``clk`` arrived from 2.000 to 2.801 ns around a median of 2.288 ns: 0.80 ns of spread against the 0.6 ns skew limit. The late end is the gated branch of ``u_sched.g_slot[14]``, whose gate hangs on a leaf net of the trunk at 1.58 ns. Below it a driver beside the gate feeds two level buffers, and the level net of the first carries 0.455 pF to eight leaf buffers with a 0.369 ns slew, so that level takes 0.364 ns and each leaf 0.36 ns. The other scheduler slots, the scoring array's s5 gate and two response bank gates lie 0.2 to 0.4 ns after the median for the same reason. The clock-tree stage hangs each gate on placement estimates, which give these level nets a fraction of their routed delay.

.. list-table::
   :header-rows: 1

   * - Commit of the ECO
     - Change
     - Registers of ``clk`` at slow after the ECO's first round
     - Outcome
   * - d5405e3
     - Each gate or tree buffer whose latest register is more than 0.2 ns after the median moves its clock input up the trunk; a buffer left without loads is taken out
     - expected 2.000 to 2.485 ns before routing (101 moves), 1.996 to 2.787 ns on the new wires
     - the second round crashed (signal 11) after it took out 12 buffers
   * - 9678e93
     - the same, no buffer taken out, new drivers within 150 um only
     - expected 2.000 to 2.679 ns (35 moves), 2.000 to 3.317 ns on the new wires
     - stopped
   * - 72ca254
     - the ECO of 94951b8
     - 2.005 to 3.299 ns
     - carried on to sign-off as the fallback
   * - ed8823b
     - no late leaves sped up
     - 2.001 to 2.811 ns
     - the run signed off below

The 3.3 ns of the second and third rows had one cause, found on the ECO database of 72ca254: the ECO's speed-up of the late leaves upsized 84 buffers, six of them leaf buffers of ``u_sched.g_slot[14]``'s branch. Their pins moved, so the level net above them was routed again, and it came out at 0.861 pF against 0.455 pF with a 0.64 ns slew, which took the branch's registers to 3.31 ns, above the 3.0 ns insertion limit. Commit ed8823b leaves the leaves as the tree stage built them. The hoist was not run together with that change.

Outline
-------

The floorplan sizes the die from the synthesized netlist at 52% utilization. The mended RTL's netlist takes 771,196 um2 with scan flops (8,843) against 782,230 um2, so the die is 3,673.44 x 937.44 um against 3,685.44 x 937.44 um, the south-edge pins lie up to 5.8 um further west and the tap pads 1.2 to 10.8 um further west. The sign-off configurations got the new pad positions at 6914893, before the sign-off ran. The pin table of the integration guide is generated again from this run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Final database
     - IR ECO database (handed off)
   * - Verdict
     - SIGNOFF FAIL: 28 passed; goals failed on power (116.54 mW, a pending row) and on the setup-goal pending row, under which nothing failed any more
     - SIGNOFF FAIL: 29 passed; the same two goal items (116.58 mW)
   * - Setup func, slow / typical / fast (ns)
     - +0.284 / +1.515 / +2.196
     - +0.291 / +1.515 / +2.196
   * - Hold func, slow / typical / fast (ns)
     - +0.069 / +0.063 / +0.026
     - +0.069 / +0.063 / +0.026
   * - Shift, setup slow; hold fast (ns)
     - +1.661; +0.026
     - +1.666; +0.026
   * - Power at the virus run (mW)
     - 116.54 (clock network 17.84, macros 57.06)
     - 116.58
   * - IR drop
     - 7.65 mV (0.637%)
     - 6.72 mV (0.560%)
   * - Cell area, placed cells
     - 941,728 um2, 45,042
     - 941,739 um2, 45,044
   * - ``make check-clock``, ``clk`` skew slow / typical / fast (ns)
     - 0.809 / 0.471 / 0.334, failed at slow; insertion 2.813 ns at slow
     - 0.811 / 0.472 / 0.335, failed at slow; insertion 2.816 ns
   * - ``make check-clock``, ``ctrl_clk`` skew at slow, mean against ``clk``'s
     - 0.708 ns, failed; -0.176 ns
     - 0.709 ns, failed; -0.171 ns
   * - Hold delay cells (``make check-hold-cells``)
     - 1,956, failed against 1,500
     - 1,956, failed
   * - Other own checks
     - floorplan, four-state, BIST fault detection (4 runs) and scan shift (8 chains) pass
     - BIST fault detection and scan shift pass; views see below

DRC (main and well rules), LVS, antenna, electrical, crossings, equivalence, gatesim (24 items, the two new bench runs included) and the bench, coverage and mutants pass in both. The setup goal's pending row came from release 1.1; this build meets the goal (+0.284 ns against +0.072), so the row was removed (signoff/pending after this run holds power, the hold cell count and the clock check). Under the new list (commit caef1f9) both whole sign-offs ran again on the same databases: ``SIGNOFF OPEN tarifa_sm (not signed off): 29 passed; open: goals`` and ``SIGNOFF OPEN tarifa_sm_eco (not signed off): 30 passed; open: goals``, power being the open goal.

The hand-off views were written from the IR ECO's database with the new RC factors. ``make check-views`` then failed on its own expectation of the old factors (``slow SPEF against typical over 500 nets: capacitance 1.120 to 1.120 times (want 1.105 to 1.155), resistance 1.000 to 1.000 times (want 1.17)``); the check now expects sign-off's factors, and its second run on the same views is given in the README.

What stays open
---------------

- The skew at slow on maximum RC (0.809 ns for ``clk``, 0.708 ns for ``ctrl_clk``) misses the 0.6 ns limit. The typical and fast corners and the insertion pass. The cause is in the clock-tree stage, which hangs the gates on placement estimates; the attempts above were made in the timing ECO, and the hoist was never run without the leaf speed-up.
- Power (116.54 mW) and the hold delay cells (1,956) are release 1.1 goals of the deferred power and area job, on which no work was done.
- ``flow/tree.tcl`` still holds the procedure that sped up the late leaves, now unused; taking it out changes the inputs of the clock-tree stage, so it waits for the next full run.
