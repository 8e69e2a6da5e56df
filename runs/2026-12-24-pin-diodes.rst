Pin diode run: diodes at the SRAM pins, and the layout antenna check
====================================================================

The repair run's layout broke the kit's cumulative antenna rule on three SRAM BIST address inputs once the metal and gates inside the macros were counted (266, 240 and 229 against 200 on Metal4), while sign-off's antenna check, which reads the SRAM abstracts, passed. Commit c629131 puts an ``sg13g2_antennanp`` beside every SRAM input and every cell input that an SRAM output drives (specification, section Antennas), and commit 11b6ce2 adds ``make check-antenna``, the kit's antenna deck made strict and run on the GDS.

The check was first held to test layouts (``make check-antenna-bad``). It fails a 300 um Metal2 wire on ``A_BIST_ADDR[5]`` of a 256x48 SRAM (ratio 457.6, 12 markers), fails the same wire whose diode joins only through Metal3 (the kit's own deck passes that one), and passes the wire with its diode joined on Metal2.

How it ran
----------

``make signoff SIGNOFF_FLAGS=--record`` at ``FLOW_THREADS=11`` in the working checkout from an empty build folder. The stages to detailed routing ran with the flow files of commit 11b6ce2. Stage times: placement 273 s, clock tree 149 s, global route 1,409 s, detailed route 2,921 s, timing ECO 3,294 s, electrical ECO 2,703 s.

.. code-block:: text

   Pin diodes, groute: 1530 at SRAM inputs, 640 at cells that SRAMs drive, 1342 pins already covered
   Overflowing tiles after the pin diodes: 5 in all, 5 in the south band
   Pin diodes, eco1: 257 at SRAM inputs, 16 at cells that SRAMs drive, 3239 pins already covered
   Pin diodes, electrical_eco_hold_round: 101 at SRAM inputs, 2 at cells that SRAMs drive, 3409 pins already covered

Global route timing before the diodes equals the repair run's (setup +0.027 ns, hold -0.079 / -0.171 ns). Detailed routing took 1,221 s to zero violations, and the antenna repair after it found 178, 16, 1 and 0 nets in turn. The final database holds 3,620 diodes: 2,170 placed at global route, 826 by the ECO stages and 624 by the router's antenna repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair run
     - Pin diode run, final database
   * - Layout antenna check (strict deck)
     - three SRAM nets, up to 266 against 200
     - one net, input of ``_33344_`` (``sg13g2_inv_1``), 200.4 against 200; no SRAM net
   * - Setup WNS, func, slow
     - +0.284 ns
     - **-0.129 ns**, 6 endpoints
   * - Hold WNS
     - +0.026 ns
     - +0.022 ns
   * - Virus power
     - 116.54 mW
     - 116.76 mW
   * - Cell area
     - 941,728 um2
     - 959,950 um2
   * - ``clk`` / ``ctrl_clk`` skew at slow
     - 0.809 / 0.708 ns
     - 0.785 / 0.708 ns
   * - Hold delay cells
     - 1,956
     - 1,951
   * - IR drop
     - 7.65 mV
     - 7.64 mV
   * - Verdict, ``signoff/tarifa_sm.toml``
     - SIGNOFF OPEN
     - **SIGNOFF FAIL** (slack, goals: setup goal and power)

DRC, LVS, sign-off's antenna check, electrical, gatesim and the bench pass. The setup misses are on the shared BIST data nets, for example ``u_mbist.bist_data_even[0]`` to ``u_tstore.u_tmem[0]`` ``A_BIST_DIN[0]``: a 1.06 ns hold delay cell and 24 buffers to the SRAMs' BIST data inputs, each of which now has a diode. The one layout antenna marker is not on an SRAM net, and check_antennas passed it with its 30% margin.

What failed or was not run
--------------------------

- The IR ECO stopped on its own guard (fast hold WNS +0.011 ns against +0.018 ns at its start), so this run has no IR ECO database, no sign-off of ``signoff/tarifa_sm_eco.toml`` and no own checks on it.
- About a hundred SRAM inputs got a new diode at every call of the diode step (257 and 195 in the timing ECO, 120, 106 and 101 in the electrical ECO) although their nets were not split. The legalizer had put their earlier diodes more than the 50 um reach away, up to about 290 um on the BIST nets, so the step counts those pins as bare each time. The extra diodes and their wires load the shared BIST nets.
- The setup misses and the IR ECO stop have no row in ``signoff/pending``, because the specification's locked list of open items has none for them.
- No timing ECO for the setup misses and no diode for the last antenna net were tried, for lack of time.
