ECO probe after the first full pass
===================================

After the first full pass (runs/2026-12-21-first-pass.rst), the ECO stage of the same flow (commit 568faed, ``flow/eco.tcl``) ran once on the routed database, as a probe: ``FLOW_THREADS=8 make eco``, then ``make final FINAL_FROM=eco``, then ``signoff run signoff/tarifa_sm.toml -j 12 --only slack,electrical,clocks,antenna``. The stage extracts the routed wires, repairs slew, capacitance, setup and hold on them (61 buffers, 63 cells resized, 126 hold buffers; hold +0.050 ns after repair on those wires), takes up every signal wire and routes the design again, then runs one antenna round. It took 2,855 s (detailed route 1,885 s, antenna round 788 s). The pass's database was kept; the probe's was not used further.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - After the ECO stage
   * - Setup WNS, func, slow
     - -0.501 ns, 31 endpoints
     - -1.418 ns, 51 endpoints, -17.79 ns in all
   * - Recovery, func, slow
     - +0.831 ns
     - -0.150 ns, 12 endpoints
   * - Hold WNS, func, fast
     - -0.075 ns, 13 endpoints
     - -0.099 ns, 3 endpoints
   * - Electrical
     - slew 54 pins, capacitance 73 pins (slow)
     - slew 69 pins, capacitance 90 pins (slow)
   * - Clock pin slew, typical
     - 283 ps, 6 pins
     - 381 ps, 7 pins
   * - Antenna
     - 23 nets
     - 3 nets

The second route from scratch lengthened nets that the repair had sized on the first route's wires, as in the first routed probe (runs/2026-12-20-first-route.rst), so the repair was undone and more. The ECO stage is not used for the final database (``FINAL_FROM`` stays ``route``). The next step is an incremental ECO that reroutes only the nets it touched, with the repair done again on the new wires.
