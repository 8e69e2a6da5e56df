Hold cell trim run: one diode a pin, the antenna ECO and the hold cell trim
==========================================================================

The pin diode run's layout met the antenna rule at every SRAM pin, but missed setup at slow by 0.129 ns on the shared BIST data nets, which its repeated diodes loaded, and left one cell net at 200.4 in the layout antenna check (run record "Pin diode run: diodes at the SRAM pins, and the layout antenna check"). Three flow changes followed:

- 223e499: the diode step names its pin on each diode (odb property ``pin_diode_for``) and counts a pin as covered when its net holds that diode, however far the legalizer put it.
- 01b5af0: an antenna ECO stage after the electrical ECO streams the layout, runs the layout antenna check on it and puts a diode beside each cell input that a marker names. ``make check-antenna-bad`` also holds the check's new marker table.
- 39168dc: a hold cell trim stage after the antenna ECO swaps a full-size hold delay cell on a setup path under 0.10 ns at slow for a smaller one while hold through it keeps 0.05 ns at both corners.

How it ran
----------

The diode fix run: ``make signoff SIGNOFF_FLAGS=--record`` at ``FLOW_THREADS=11`` in a fresh clone at 223e499 from an empty build folder, stopped once the electrical ECO was saved, then run again in the same clone at 01b5af0, which added the antenna ECO stage; the stages before it were kept by their stamps. Stage times: synthesis 68 s, floorplan 46 s, placement 346 s, scan 57 s, clock tree 199 s, global route 1,515 s, detailed route 3,315 s, timing ECO 2,884 s, electrical ECO 2,535 s, antenna ECO 1,251 s.

The hold cell trim run: a fresh clone at 39168dc with a copy of that build folder up to the antenna ECO, ``make signoff SIGNOFF_FLAGS=--record`` at ``FLOW_THREADS=11``. The hold cell trim took 596 s, the final stage 87 s. Commit b770f73 then took out the pending rows of setup and the setup-margin goal, which that sign-off failed as having nothing under them (the IR ECO's configuration was signed off with that list), and ``signoff run signoff/tarifa_sm.toml --record`` ran again on the same final database.

.. code-block:: text

   Pin diodes, groute: 1530 at SRAM inputs, 640 at cells that SRAMs drive; 0 pins have their own diode, 1342 another within reach
   Pin diodes, eco1: 171 at SRAM inputs, 8 at cells that SRAMs drive; 2037 pins have their own diode, 1296 another within reach
   Pin diodes, eco2: 114 at SRAM inputs, 0 at cells that SRAMs drive; 2109 pins have their own diode, 1289 another within reach
   Pin diodes, electrical_eco_round_1: 38 at SRAM inputs, 17 at cells that SRAMs drive; 2205 pins have their own diode, 1252 another within reach
   Pin diodes, electrical_eco_round_2: 11 at SRAM inputs, 1 at cells that SRAMs drive; 2253 pins have their own diode, 1247 another within reach
   Pin diodes, electrical_eco_hold_round: 7 at SRAM inputs, 0 at cells that SRAMs drive; 2264 pins have their own diode, 1241 another within reach
   PASS  antenna: no marker on tarifa_sm in 31 rule categories, 1204 s      (antenna ECO, electrical ECO's layout)
   0 nets to mend, 0 markers not mended
   hold27729: sg13g2_dlygate4sd2_1 for sg13g2_dlygate4sd3_1, setup -0.177 to 0.184 ns, hold 0.139 ns
   hold27950: sg13g2_dlygate4sd2_1 for sg13g2_dlygate4sd3_1, setup -0.022 to 0.317 ns, hold 0.077 ns

Global route is the pin diode run's, diode for diode. The ECO stages added 367 pin diodes, against 826 in the pin diode run, and the final database holds 3,135 diodes: 2,537 from the diode step and 598 from the router's antenna repair. The antenna ECO found no marker, so it passed the database on unchanged. The trim's setup and hold figures are on the flow's own extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Pin diode run
     - Diode fix run, final database (antenna ECO)
     - Hold cell trim run, final database
   * - Layout antenna check (strict deck)
     - one net, 200.4 against 200
     - no marker
     - no marker
   * - Setup WNS, func, slow
     - -0.129 ns, 6 endpoints
     - -0.024 ns, 6 endpoints (the same BIST data path)
     - +0.080 ns; goal +0.072 met
   * - Hold WNS, func (slow, typical, fast)
     - +0.022 ns (worst)
     - +0.102, +0.080, +0.033 ns
     - +0.102, +0.080, +0.033 ns
   * - Virus power
     - 116.76 mW
     - 116.78 mW
     - 116.78 mW
   * - Cell area
     - 959,950 um2
     - 957,305 um2
     - 957,301 um2
   * - ``clk`` / ``ctrl_clk`` skew at slow (``make check-clock``)
     - 0.785 / 0.708 ns
     - 0.783 / 0.711 ns
     - 0.783 / 0.711 ns
   * - Hold delay cells
     - 1,951
     - 1,955
     - 1,955
   * - IR drop
     - 7.64 mV
     - 7.64 mV
     - 7.64 mV
   * - Verdict, ``signoff/tarifa_sm.toml``
     - SIGNOFF FAIL
     - SIGNOFF OPEN (slack and goals open under the rows of 5301012)
     - SIGNOFF OPEN: 28 passed, open: goals (power); with the rows of 5301012, SIGNOFF FAIL on the two setup rows that no longer failed

The diode fix run's setup miss was on the path that the pin diode run missed: ``u_mbist.bist_data_even[0]`` through ``hold27729`` (sg13g2_dlygate4sd3_1, 1.06 ns at slow) and 24 buffers to ``A_BIST_DIN`` of ``u_tstore.u_tmem[0]``. A what-if on sign-off's parasitics and constraints (``replace_cell`` in OpenSTA) gave +0.34 ns with that cell as sg13g2_dlygate4sd2_1 and left the worst fast hold from the same register at 0.14 ns, which led to the trim stage.

IR ECO
------

In the diode fix run and in the hold cell trim run the IR ECO ran to its end (it stopped on its own guard in the pin diode run). In the trim run it routed 281 nets again, and check_antennas found no net before or after it. Its database, signed off with ``signoff/tarifa_sm_eco.toml`` and the pending list of b770f73, gives SIGNOFF OPEN: 29 passed, open: goals (power 116.82 mW). Setup at slow +0.082 ns, hold +0.033 ns at fast, IR drop 7.48 mV (0.623%), cell area 957,312 um2. Own checks on it: BIST fault detection, scan shift and the hand-off view check pass; the clock check fails (``clk`` 0.777 ns and ``ctrl_clk`` 0.711 ns at slow) and so does the hold cell count (1,955). The layout antenna check on its GDS: no marker.

What was not run or stays open
------------------------------

- Virus power, the hold delay cell count and the clock skew at slow stay open, as goals and own checks of the deferred power and area job and of the clock work (rows of ``signoff/pending``).
- The trim stage and the antenna ECO repeat about 30 lines of the electrical ECO's placement and routing procedure (``duplicates``).
- The antenna ECO's mend was tried only on a given marker table on the detailed-route database of the diode fix run (one nand2 input, routed with no violation); in both runs here the check found no marker, so no layout with a mended net has been signed off.
