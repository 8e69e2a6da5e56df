Tarifa-SM verification
======================

The block is verified against a bit-exact reference model, by a self-checking testbench that was written from the specification, and by a few simulations of the project's own for what sign-off does not judge. This guide tells you what each part checks and what it leaves out.

Reference model
---------------

``model/tarifa_sm.py`` computes the whole function of the specification (section Function): gradients, orientations, spread, responses, bank words, template decoding, scores, best rotations, peaks and result words. ``model/test_tarifa_sm.py`` holds its own tests, including hand-worked cases and a test that a wrong expectation is caught. ``model/gen_cases.py`` writes the bench's inputs and expected outputs into ``tests/cases/``. Run ``make test-model`` for the tests and ``make cases`` to regenerate the cases, which must then equal the committed ones.

Testbench
---------

``tb/tarifa_sm_tb.sv`` drives the ports only. It reads the cases, sets the thresholds over AXI, sends template sets and windows, and compares every result word with the model's. Each run ends in ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. ``ctrl_clk`` runs at twice the core period, 0 to 0.5 ns late as the runs choose.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=virus``
     - Power workload: distinct-bank windows back to back, the next set loading during scoring, STATUS polled throughout. Prints ``map_cycles``, ``score_cycles``, ``lanes`` (2 or 4, else a failure) and the steady scoring window ``virus_start_ns`` to ``virus_end_ns``.
   * - ``+test=random``
     - Windows from real shapes against the model, with uneven banks held to the scheduler's bounds.
   * - ``+test=dr1``
     - The 9/7, rectangle and one-orientation templates of the design review.
   * - ``+test=reset_core``
     - Core reset alone at several offsets in the cycle, during map build, scoring, template load and result output; an access in the first cycle after it; cut streams dropped and the next complete window and set kept.
   * - ``+test=reset_ctrl +then=test_reset``
     - Control reset alone at several offsets, with the AXI master reset together; the core carries on. The run then resets the bench and runs ``test_reset`` (below), since sign-off's design check allows twelve bench runs.
   * - ``+test=stall``
     - Back-pressure on ``res_ready`` and gaps on both input ports.
   * - ``+test=axi``
     - Reset values, access errors, byte strobes, a read and a write to one register at one edge.
   * - ``+test=mbist``
     - BIST on all twelve macros from the control port, refused in every busy state, and a start that meets the first template beat.
   * - ``+test=framing``
     - First and last flags at the wrong place on both input ports, and the sticky error bits.
   * - ``+test=windows``
     - Seventeen windows back to back, the window number wrapping from 15 to 0, probe windows for the spread, and eight 9/7 sets with one busy bank each.
   * - ``+test=tpl_sets``
     - A complete set followed 0 to 20 cycles later by a load that ends early (first and last on one beat, or last on beat 2 to 300) right after reset, then by a load that ends early or pauses after 1 to 400 beats, after a scored window and while a window is scored. SET_READY must stay 1, and the next window must be scored with the complete set (its words against the model's). Last, a set completes from two cycles before to two cycles after a scoring start that the bench times by the last result word of the window before, with a broken load of invalid points offered straight behind it, and the window at that start must use the set only when its last beat came at an earlier edge, the next window must use it, and ``tpl_ready`` must hold the broken load back for exactly as long as the interface guide gives.
   * - ``+test=bist_drain``
     - A window of k whole rows (k from 5 to 62) at full rate and an early ``pix_last`` on the next beat, then a BIST start whose idle check falls 2 to 4 and 5 to 7 cycles after that beat. Each start must be refused with SLVERR and MAP_BUSY read as 1 at the check, and a start 100 or more cycles later must be accepted and pass.
   * - ``test_reset``
     - Resets with ``test_mode`` at 1: ``rst_n`` alone, ``ctrl_rst_n`` alone and both, each falling mid-cycle with a response held. The domain's ports must go to their reset values before its next clock edge (the bypassed synchronizer), the other domain must carry on, and a window, a set and a read started in the first cycle after the release must be kept. It then returns to ``test_mode`` 0 and loads a whole set.

``signoff run signoff/tarifa_sm.toml --only lock,design,bench,coverage,mutants`` runs the bench, measures line and branch coverage, and draws mutants. At commit c2c4ad0 all twelve runs passed in 9.1 s of simulation, coverage passed (99.8% of lines, 99.1% of branches), and 29 of 30 mutants over all modules and 20 of 20 in control logic were caught.

The one survivor makes ``read_done`` of a response bank lose its reset. That flop is loaded from the reset read enable in every cycle, so it can differ only in the cycle after reset asserts, where it can enable one extra capture of the macro output. Neither reader of the capture register uses it without a later capture of its own: the scoring array only where a point was issued and read, and the BIST compare only after a BIST read. No test can therefore see the mutant.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``make fourstate``
     - Icarus simulation of the RTL in four-state logic: no control output is unknown after reset. It was seen to fail with an input left undriven.
   * - ``make assertions``
     - Every bench run of the sign-off's list, built by Verilator with the RTL assertions compiled in (the SRAM wrappers' one-cycle rule, the scheduler and the template store, ten in all). Each run must end in ``BENCH PASS`` with no assertion failure, and counters beside each assertion must show that it was exercised. It also runs ``+test=tpl_sets`` and ``+test=bist_drain`` on a copy of the top with ``LANES`` = 4. It runs in CI. It was seen to fail on a copy of the 256x48 wrapper with one assertion inverted (two runs failed at that line).
   * - ``make bist-fault``
     - BIST with a faulty macro model (a stuck bit in one bank, a short between bits 7 and 8 of one template macro): BIST flags exactly those macros, and the short only in the second background. It was seen to fail when told to expect another macro. ``NETLIST=path`` runs it on a netlist.
   * - ``make scan-shift``
     - Shift simulation of the stitched netlist: eight chains of equal length flushed end to end, and no macro enable high while ``test_se`` is 1. It was seen to fail on a broken chain, a wrong length, a missing lockup latch and a live macro enable.
   * - ``make gate``
     - The placed database against its constraints (no unmatched name, no unconstrained endpoint), its macros (placed, in the core, on the grid, not overlapping), its supplies, and the scheduler loop at 70% of the period. It was seen to fail on a database whose repair buffers had open supply pins.
   * - ``make check-floorplan``
     - Utilization, band densities, halos, pin sides, macro orientation, routing layers and scan flops. It was seen to fail on a database with a flipped bank and a moved pin.

Not covered
-----------

The RTL assertions are evaluated in sign-off's bench too (its run of ``+test=bist_drain`` stopped on the SRAM wrapper's assertion before the front end was mended), but only ``make assertions`` shows that each one was exercised, and none is checked on a netlist. The sign-off bench runs ``LANES`` = 2 only, the configuration that is built, and ``make assertions`` runs two tests at ``LANES`` = 4. Resets with ``test_se`` at 1 are not simulated.
