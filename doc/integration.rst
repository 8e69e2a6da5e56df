Tarifa-SM chip integration
==========================

Tarifa-SM is one flat hard block, ``tarifa_sm``, in IHP SG13G2. It runs at 140 MHz on ``clk``, with an AXI4-Lite control port on ``ctrl_clk`` at 70 MHz, and holds twelve SRAM macros. It sits between the image front end to the north and the fabric to the south. This guide gives you what you need to place it on the chip, feed its supplies and clocks, and test it. The ports, registers and result words are defined in the Tarifa-SM interface guide, and the function in the Tarifa-SM specification.

Unless a figure names another source, it comes from the repair run (run record "Repair run: template store and front end mended, clock judged at the corners' RC"): the database handed to you is the IR ECO's database built on the final database of the flow of commit 6914893, from the RTL frozen at commit 0a3f886, with every stage to detailed routing built from an empty folder at commit 94951b8, and the figures are those of its whole sign-off and own checks. That database is not signed off. Its sign-off fails only on release goals and its own clock check fails the skew at the slow corner, as listed under What is left open. Release 1.0, the signed-off database, has another outline and other pins.

Outline and pins
----------------

The die is 3,673.44 x 937.44 um (3.444 mm2). The core is 3,653.28 x 914.76 um, inset 10.08 um from the west and east edges and 11.34 um from the south and north edges. The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its supply grid. TopMetal2 belongs to the chip and carries no block metal, so you can route over the block on TopMetal2 only.

Signal pins lie on three edges. The pixel port faces the front end on the north edge, and the template, result and control ports, the clocks and the resets face the fabric on the south edge, all on Metal2. The test port is on the west edge, on Metal3. The east edge has no pins. The supply pins are tap pads inside the outline (see Power).

The tables below are generated from the final DEF of the repair run, and the IR ECO keeps every pin where it is. Positions are pin centres in micrometres from the die's south-west corner. A bus is one row, with the position of its first and last bit.

.. include:: integration_pins.rst

Port timing
~~~~~~~~~~~

Every input is captured into a flop at the block edge, and every output comes from a flop. The block's timing assumes the budgets below outside it. A budget counts from the mean clock arrival at the block's registers, and applies to inputs and outputs alike, with a minimum delay of 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Driver assumed
     - Load assumed
   * - ``pix_*``
     - ``clk``
     - 2.9 ns
     - sg13g2_buf_2
     - 10 fF
   * - ``tpl_*``, ``res_*``
     - ``clk``
     - 3.6 ns
     - sg13g2_buf_4
     - 20 fF
   * - ``s_axi_*``
     - ``ctrl_clk``
     - 6.4 ns of 14.286 ns
     - sg13g2_buf_4
     - 20 fF
   * - ``test_*``
     - ``clk``
     - 40% of the period (2.857 ns in ``func``, 16 ns in ``shift``)
     - sg13g2_buf_2
     - 10 fF
   * - ``rst_n``, ``ctrl_rst_n``
     - none
     - none, asynchronous
     - sg13g2_buf_2
     -
   * - ``clk``, ``ctrl_clk``
     -
     -
     - sg13g2_buf_8
     -

Inside the block each reset pin reaches its synchronizer within 7.14 ns, with no hold check.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, with ``VSS``. The SRAM array supply is tied to ``VDD`` inside the block. The block's grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps of 3.68 um, with a VDD and VSS pair every 122.45 um.

Each rail has five tap pads on TopMetal1 at mid-height, one near 10, 30, 50, 70 and 90% of the die width. Each pad is 3.68 x 20 um and lies on the block's TopMetal1 strap of its rail nearest that point, so a VDD pad is about 2.0 um and a VSS pad about 5.7 um from the exact fraction. The VSS pad of each pair lies 7.68 um west of the VDD pad. The positions are in the supply table above and in the sign-off configuration of the block.

Your horizontal TopMetal2 straps cross the block at mid-height and must land on every pad of their rail through a TopVia2 array inside the pad. Place no TopVia2 anywhere else over the block. Your straps cross the block's TopMetal1 straps of both rails along its whole length, and sign-off fed each rail at its five pads only.

IR drop
~~~~~~~

The drops of the chip's grid and of the block's grid add, so the 2% limit at 1.25 times the virus power is shared between them. The block's sign-off measured its own static drop at the virus power of 116.58 mW (the virus run on the IR ECO's netlist, extracted parasitics, typical corner), with each rail held ideal at its five pads. Static drop is linear in current, so the figures at 1.25 times that power below are scaled from the measured ones, not measured.

.. list-table::
   :header-rows: 1

   * - Rail
     - Measured at 116.58 mW
     - Scaled to 145.72 mW (1.25 times)
     - Left to the chip of 24.0 mV (2%)
   * - ``VDD``
     - 6.52 mV (0.54%)
     - 8.15 mV (0.68%)
     - 15.9 mV (1.32%)
   * - ``VSS``
     - 6.71 mV (0.56%)
     - 8.39 mV (0.70%)
     - 15.6 mV (1.30%)

Your grid must therefore deliver the block's current at 1.25 times the virus power, about 121 mA a rail, with at most 15.9 mV of drop on ``VDD`` and 15.6 mV on ``VSS`` to every pad. The figures assume that the five pads of a rail sit at one voltage. The worst nodes lie at about (2,271, 495) um on ``VSS`` and (1,390, 559) um on ``VDD``. The IR drop map shows the node voltages of both rails at the virus power.

Clocks
------

``clk`` enters at the centre of the south edge, and ``ctrl_clk`` beside it. ``ctrl_clk`` is divided from ``clk`` by your clock unit, outside the block. Its rising edges must fall on every second rising edge of ``clk`` and reach the pin 0 to 0.5 ns after ``clk`` at every corner. Control crosses between the two clocks without synchronizers, timed as synchronous paths, and the constraints of both modes model this window as a source latency of 0 to 0.5 ns on ``ctrl_clk``. A wider window is not covered by the block's timing.

The block has its own clock trees. The table gives the delay from each clock pin to the block's sinks, SRAM clock pins included. Because the port budgets count from the mean arrival at the block's registers, balance your registers that talk to the block to the clock pin plus the mean. The figures come from ``make check-clock-ir-eco`` on the IR ECO's database in the repair run, with the ``ctrl_clk`` source latency removed, at each corner's parasitics as sign-off extracts them: the slow corner is 1.08 V and 125 C at maximum RC, the typical 1.20 V and 25 C at nominal RC, and the fast 1.32 V and -40 C at minimum RC. Maximum and minimum RC take the kit's nominal extraction rules with the resistance unchanged and every capacitance (ground and coupling) times 1.12 and 0.88.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Corner
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - ``clk``
     - slow
     - 8,779
     - 2.005
     - 2.298
     - 2.816
     - 0.811
   * - ``clk``
     - typical
     - 8,779
     - 1.251
     - 1.430
     - 1.723
     - 0.472
   * - ``clk``
     - fast
     - 8,779
     - 0.812
     - 0.938
     - 1.147
     - 0.335
   * - ``ctrl_clk``
     - slow
     - 89
     - 1.673
     - 2.127
     - 2.382
     - 0.709
   * - ``ctrl_clk``
     - typical
     - 89
     - 1.032
     - 1.315
     - 1.474
     - 0.442
   * - ``ctrl_clk``
     - fast
     - 89
     - 0.675
     - 0.862
     - 0.968
     - 0.293

The ``clk`` sinks include the 24 SRAM clock pins, which arrive at 2.021 to 2.365 ns at slow, 1.261 to 1.522 ns at typical and 0.833 to 1.042 ns at fast. The insertion limit of the specification (3.0 ns) is met at every corner, and the skew limit (0.6 ns) at typical and fast. At slow the skew is 0.811 ns on ``clk``, whose latest sinks are the registers of the scheduler's slot 14, and 0.709 ns on ``ctrl_clk``, so the skew limit is missed there. The ``ctrl_clk`` mean arrives 0.171 ns before the ``clk`` mean at slow, 0.115 ns at typical and 0.076 ns at fast. Sign-off's own clock checks on the same database pass, clock pin slew included.

In scan shift both clock ports carry the 25 MHz shift clock (40 ns) from your test controller, with ``ctrl_clk`` again 0 to 0.5 ns after ``clk``.

Resets
------

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both are active low. Each goes through a two-flop synchronizer of its own domain (``tsm_sync``) that both asserts and releases it on a clock edge, so both clocks must run during reset. A reset takes effect at most three edges of its domain's clock after the pin falls and ends at most three edges after it rises, so hold each reset low for at least three edges. Drive ``ctrl_rst_n`` together with the reset of the AXI master, so that neither side waits for a response that the other has forgotten.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - All core state clears. Both template sets and the map are empty, result words are dropped, the window count restarts at 0, and BIST stops with its flags cleared. While the reset lasts, ``pix_ready``, ``tpl_ready`` and ``res_valid`` are low, STATUS.CORE_RESET reads 1, and COMMAND writes get SLVERR. MAG_THRESH and SCORE_THRESH keep their values. STATUS (PIX_ERROR and TPL_ERROR included), BIST_FAIL, MAP_CYCLES and SCORE_CYCLES show core state and are cleared with it. After the reset each input port discards beats until one arrives with its first flag, so a stream that the reset cut is dropped.
   * - ``ctrl_rst_n`` alone
     - MAG_THRESH and SCORE_THRESH return to their reset values and a transfer in flight is dropped. While the reset lasts every AXI ready and valid output is low. The core carries on, a window in progress keeps the thresholds that it sampled, and a BIST run in progress completes. STATUS (PIX_ERROR and TPL_ERROR included), BIST_FAIL, MAP_CYCLES and SCORE_CYCLES show core state and keep it.
   * - Both
     - Both of the above.

In ``test_mode`` both synchronizers are bypassed and the reset pins act on the flops directly, so that the tester controls reset.

Test
----

Every flop is a scan flop, and every clock gate (``sg13g2_slgcp_1``) takes ``test_se`` as its test enable, so all gated registers shift. In functional operation tie ``test_mode``, ``test_se`` and ``test_si`` low.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - Static, 1 for the whole test. Bypasses the reset synchronizers.
   * - ``test_se``
     - 1 while the chains shift. The SRAM wrappers then hold their enables low, so shifting never reads or writes a macro.
   * - ``test_si[7:0]``
     - Chain inputs, chain i starts at ``test_si[i]``
   * - ``test_so[7:0]``
     - Chain outputs, chain i ends at ``test_so[i]``

The eight chains are stitched after placement. Chains 0 to 2 hold 1,106 flops and chains 3 to 7 hold 1,105 each, 8,843 in all. Chain 0 passes from the ``clk`` tree to the ``ctrl_clk`` tree through the lockup latch ``scan_lockup_0``, which adds no shift cycle. To shift, you set ``test_mode`` and ``test_se`` to 1, hold ``rst_n`` and ``ctrl_rst_n`` high, and drive both clock ports at 25 MHz. The scan shift simulation on the netlist of the IR ECO's database in the release run flushed all eight chains at these lengths, with ``ctrl_clk`` 0.3 ns after ``clk``, and saw no macro enable high while ``test_se`` was 1.

The block is timed in two modes only, ``func`` and ``shift``. A capture cycle (``test_mode`` 1, ``test_se`` 0) has no constraints of its own and was not timed, and no test patterns come with the block.

Memory BIST
-----------

BIST runs March C- on all twelve SRAM macros at once, at the core clock in functional mode, and you start it from the control port. The registers below are those of the interface guide (section Control registers).

.. list-table::
   :header-rows: 1

   * - Register
     - Offset
     - Field
     - Use
   * - COMMAND
     - 0x004
     - [0] BIST_START
     - Write 1 to start. The write response is OKAY once the core has accepted and SLVERR when it refuses.
   * - STATUS
     - 0x008
     - [8] BIST_BUSY, [9] BIST_DONE, [10] BIST_FAIL
     - Poll until BIST_BUSY is 0 and BIST_DONE is 1. BIST_FAIL is 1 when some macro failed the last run.
   * - BIST_FAIL
     - 0x014
     - [7:0] response banks 0 to 7, [11:8] template macros 0 to 3
     - One flag for each macro that failed.

The core accepts a start only when it is idle, with no window beat held or still being written to the map, no scoring, no result word waiting, no template set partly loaded and no BIST running. It refuses every start while it is in reset. An accepted run keeps the pixel, template and result ports closed for exactly 5,130 core cycles (36.6 us at 140 MHz). Afterwards both template sets and the map are empty, so you must load a template set again before the next window. In the repair run the BIST fault simulation on the netlist of the IR ECO's database flagged exactly the faulty macros in each of its four runs.

Views
-----

``make views`` writes the hand-off views of the IR ECO's database into ``build/views/``, each Liberty and SPEF corner in an OpenROAD session of its own. The SPEF and the Liberty of each corner are at the parasitics that sign-off times: nominal RC at typical, and at slow and fast the nominal extraction with the capacitance times 1.12 and 0.88 and the resistance unchanged, so chip timing with the views reproduces the block's sign-off. ``make check-views`` reads each view back in a fresh session, checks that factor on 500 nets of each SPEF, and compares the Liberty's setup and clock-to-output arcs of named ports with the block's own timing at that corner. In the repair run every view was written and read back, and the Liberty arcs agreed with the block's own timing within 0.6 ps over the 24 arcs compared at the three corners, against a tolerance of 5 ps. None of the views is kept in the repository: build them with ``make views``.

.. list-table::
   :header-rows: 1

   * - View
     - Use it for
   * - GDS
     - Chip assembly, DRC and LVS. It contains the kit's standard-cell and SRAM layouts.
   * - LEF abstract
     - Chip floorplan and routing: outline, pins, tap pads and the block's obstructions.
   * - Liberty, slow, typical and fast
     - Chip timing with the block as one cell.
   * - Netlist without supply pins
     - Gate-level simulation, and flat chip timing with the SPEF.
   * - Netlist with supply pins
     - Chip LVS and checks that need the supply connections.
   * - SPEF for each corner
     - Flat chip timing with the block's own wires, together with the netlist.
   * - SDC for each mode (``func``, ``shift``)
     - The block's own constraints, for flat chip timing and to check your paths against the port budgets.
   * - IR drop map
     - Where the block's drop lies at the virus power, both rails.

What is left to the chip
------------------------

The block's DRC ran the kit's main and well rules, which found nothing. The kit's extra rules were not run, and density was not checked. The block holds filler cells but no metal fill, so fill and the density rules are left to the chip's run on the assembled layout. LVS passed with the SRAMs as black boxes whose pins were compared.

What is left open
-----------------

The sign-off of the database handed to you passed every check but the release goals: virus power (116.58 mW against the goal of 116) and the setup-goal item, whose pending row had outlived its miss (setup WNS +0.291 ns at slow against the goal of +0.072). The project's own clock check fails the skew at the slow corner (0.811 ns on ``clk`` and 0.709 ns on ``ctrl_clk`` against 0.6), and the hold delay cell count (1,956) misses its release goal of 1,500. Hold and setup pass at every corner, so the skew miss costs no timing inside the block. What the block leaves to the chip is listed above.
