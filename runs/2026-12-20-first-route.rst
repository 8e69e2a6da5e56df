First routed database
=====================

The first routed database was made from the RTL of commit 6eb3af5 (the scheduler of 18b08c5, before the later sequencer and template store changes), through the committed stages up to the clock tree of commit 87e1c12. Global route, detailed route, repair on extracted wires and the GDS were run by hand with scripts that are not committed: the global-route stage as written did not finish its hold repair on global-route wires after 13 minutes and was stopped. These figures are therefore a probe, not a repeatable run.

From the slack log:

::

    21:46 Final at slow: setup WNS -2.950 ns, TNS -119.631 ns, hold WNS -1.678 ns, TNS -421.119 ns
    21:46 Final at fast: setup WNS 2.000 ns, TNS 0.000 ns, hold WNS -1.167 ns, TNS -463.189 ns
    23:08 Final at slow: setup WNS -5.035 ns, TNS -330.639 ns, hold WNS -0.223 ns, TNS -1.942 ns
    23:08 Final at fast: setup WNS 1.836 ns, TNS 0.000 ns, hold WNS -0.634 ns, TNS -46.725 ns

The second database was repaired on extracted wires (2,311 hold buffers) and routed again from scratch, which lengthened nets that the repair had not seen. The router reported 0 violations after five passes in both routes, with 4.99 m of signal wire. Global route overflowed in 93 tiles, all in the south band between the template row and the spine (DR-7), where routes enter the centre gap. The GDS held every cell and via. 338 nets break the antenna rules. Utilization ends at 58%.

The clock script on the extracted database fails clk at every corner: insertion 4.338 ns at the slow corner (limit 3.0) and skew 2.045, 1.707 and 1.501 ns at slow, typical and fast (limit 0.6). ``ctrl_clk`` still passes (2.551 ns, 0.042 ns). On placement parasitics the same tree passed (runs/2026-12-20-clock-tree.rst).

Diagnosis:

* Setup. The worst path runs from a bank's side register through the shift mux into ``u_score.s4_response`` and on to ``s5_sum``. Only the scoring array's registers are held in the centre gap, because the synthesized gates carry no unit name, so its muxes and adders are placed across the spine. One o21ai_1 at (1031, 314) um drives 0.44 pF and takes 4.8 ns between a capture register at (520, 673) and its target at (1343, 469). The farthest bank edge is about 1,230 um from the gap, which a buffered wire crosses in about 0.7 ns, so the fix is placement (group the array's gates by connectivity) and repair after global route, not a pipeline stage.
* Clock. The tree was balanced on placement estimates, but its wires cross the spine and the dense west half of the centre gap (65% against 30% in the east half). Clock-gate outputs such as ``u_result.u_current_gate`` drive 0.135 pF with 0.85 ns of slew. The tree needs a sub-tree per band fed through the gap, buffers after the clock gates, and a better balanced gap.
* Hold repair on global-route wires is too slow at this size (1,602 endpoints); repair on extracted wires worked but needs a second pass after the re-route.

Not run: the whole sign-off, DRC and LVS decks, power and IR drop.

.. image:: 2026-12-20-first-route.png
