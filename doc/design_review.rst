Tarifa-SM design review
=======================

The plan was reviewed by reading, before any design work, for faults in ordinary operation, at limits and mode changes, and against the budgets. A second reading of the plan and the requirements found four more cases (R2-1 to R2-4). The clock tree plan of release 1.1 was read the same way before its first run, against the requirements, the constraints and the release 1.0 databases (CT-1 to CT-8). Each row gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are named by their plusargs in design.json. They run in the sign-off's bench check, and with the RTL assertions compiled in under ``make assertions``. Model tests run under ``make test-model``. Where a cover does not pass yet, the row says so and names the row of the sign-off's pending list that tracks it. Figures quoted from a full sign-off run come from the release run (run record "Release 1.0: whole sign-off of both configurations", flow of commit 058dec4 on the RTL of 832e991) unless the row names another.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A rotation with 9 points of orientation 0 and 7 of orientation 7 leaves one point of bank 0 while the other banks refill from the next rotation. One issue cycle then mixes two passes under one tag, and both scores are wrong. A rectangle template does the same in every pass.
     - A bank issues only entries of the oldest pass that still has entries pending, so an issue cycle carries one tag.
     - Bench run ``+test=dr1`` scores the 9/7 (``dr1_97``), rectangle (``dr1_rect``) and one-orientation (``dr1_oneori``) sets against the model. ``+test=virus`` holds SCORE_CYCLES of the distinct-bank sets within 16 cycles of 4,096, and the sign-off goal ``bench_score_cycles`` holds that figure (4,106) to at most 4,112. ``make assertions`` runs the scheduler's assertions that a pass's last group never goes in before the pass ahead of it closes.
   * - DR-2
     - serious
     - A reset that falls mid-cycle clears registers at a time unrelated to their clock, so core flops on the synchronous crossing see half a command, and ``res_valid`` and ``res_data`` clear at different times inside the fabric's window.
     - Each reset is asserted and released through a two-flop synchronizer of its own domain, bypassed in ``test_mode``.
     - Bench runs ``+test=reset_core`` (``rst_n`` falling 1.0, 3.3 and 6.0 ns after a ``clk`` edge) and ``+test=reset_ctrl`` (``ctrl_rst_n`` falling 1.0, 5.5 and 11.0 ns after a ``ctrl_clk`` edge), each with an AXI access in the first cycle after the reset. The sign-off check ``crossings`` finds both pins on the reset scheme. Bench run ``+test=test_reset`` asserts each reset alone and both with ``test_mode`` at 1 and checks that the domain is reset before its next clock edge while the other carries on. It was seen to fail on RTL copies with either bypass removed.
   * - DR-3
     - serious
     - A core reset after 500 of 1,024 beats makes beat 500 pixel (0, 0) of every later window. Template sets and result words lose their alignment the same way.
     - First and last flags on both input streams, and each result word carries its rank, a last flag and the window number (see R2-1).
     - Bench run ``+test=reset_core``: core resets after 500 pixel beats, 200 beats into a set, and with both streams cut. In the last two, the rest of each cut stream is then offered and must be dropped. The next window and set are scored against the model each time.
   * - DR-4
     - serious
     - BIST started during scoring raises A_BIST_EN while A_MEN is 1, March data reaches the accumulators, and a template set loaded meanwhile is marked loaded with March data.
     - A BIST start is refused unless the core is idle, the ports are closed during BIST, the enables are low one cycle each side of an A_BIST_EN change (assertion in the SRAM wrapper), and BIST leaves the sets and the map empty (see R2-4).
     - Bench run ``+test=mbist``: BIST starts during a map build, during scoring, with results waiting and during a template load are refused with SLVERR, the ports stay closed during BIST, and afterwards no set is ready. ``make assertions`` runs the wrapper's one-cycle assertions over every bench run, and they see each A_BIST_EN change of ``+test=mbist`` and ``+test=reset_ctrl``. On the final netlist the sign-off check ``gatesim`` runs ``+test=mbist``, and ``make bist-fault-final`` runs BIST with faulty macro models.
   * - DR-5
     - serious
     - ``ctrl_clk`` reaches its pin 0.1 to 0.45 ns after ``clk``, so a core status flop that feeds a control register misses hold at the chip although the block passes alone.
     - The SDC gives ``ctrl_clk`` a source latency of 0 to 0.5 ns, and the integration notes state the tolerance.
     - Sign-off check ``slack`` in ``func`` and ``shift`` at the slow, typical and fast corners, with the SDC's ``ctrl_clk`` source latency of 0 to 0.5 ns, and the ``sdc`` check. In the second release run (run record "Release 1.0, second run: both configurations after the electrical ECO") both pass on the final database: setup at +0.072 ns and hold at +0.058 ns are the worst of all paths, those between ``clk`` and ``ctrl_clk`` included. The bench runs ``ctrl_clk`` 0 to 500 ps late (``+ctrl_skew_ps``).
   * - DR-6
     - serious
     - Clocking the SRAMs 0.3 to 0.4 ns early, on top of the register spread, gives 0.7 ns of skew over all sinks.
     - No planned SRAM clock offset; A_CLK and A_BIST_CLK on the leaf of the macro's own registers; input hold closed with delay cells.
     - ``make check-clock`` measures skew and insertion over all sinks, SRAM clock pins included, at every corner, and the sign-off check ``slack`` gives hold at every corner. In the second release run both pass on the final database: ``clk`` skew 0.508, 0.437 and 0.413 ns at slow, typical and fast, insertion 2.797 ns at slow, SRAM clock pins at 2.354 to 2.771 ns against a mean of 2.491 ns, and hold at +0.058 ns or more. The SRAMs are not clocked early on purpose, but each has its own clock buffer one level above its collar's leaf (run record "Closure run: every class of the first pass at its cause").
   * - DR-7
     - serious
     - With the spine at mid-height the south band holds the result unit, scheduler, control, BIST and eight collars, 75 to 100% full, and is also the channel.
     - The result unit sits in the centre gap with the accumulators and keeps only three candidate rows, and the spine height is set from the unit areas of the first synthesis.
     - ``make check-floorplan`` holds each band's density to 85% and the north and south bands within 1.35 times of each other, and passes in the second release run. The global-route stage prints the overflowing tiles: 4 before repair and 10 after, all in the south band, which the routed stage's second global route cleared to 0; no check fails on them, and the sign-off check ``routing`` passes with 0 router violations.
   * - DR-8
     - minor
     - Hold on A_DIN and A_BIST_DIN is 1.08 ns at slow, not 0.85 ns, and about 2,750 delay cells are missing from the area that fixes the outline.
     - The hold budget uses the DIN figures, BIST write data is shared per macro and delayed once, and about 1,500 hold cells are counted in the outline.
     - Sign-off check ``slack`` for hold at every corner, which passes in the second release run (+0.124 ns at slow, +0.058 ns at fast). The cell count at RTL freeze is derived in the specification (Sizes and margins) and held by the sign-off goal ``die_area_um2``, which passes. That run's final database holds 2,942 delay cells, counted by master in the database (2,941 ``sg13g2_dlygate4sd3_1``, one of them the ``ctrl_clk`` match cell in the tree, and one ``sg13g2_dlygate4sd2_1``): 2,251 from the clock tree, 411 from global route and 280 from the ECO, well over the 1,500 counted. The stage logs print 9 hold buffers at global route, so their sum (2,540) understates the count. The design still fits the outline at 58.6% utilization. From release 1.1 on, ``make check-hold-cells`` holds the count to 1,500 on both databases.
   * - DR-9
     - minor
     - The cells take about 0.9 mm2, not 0.77, so a first floorplan of 3,630 x 905 um would sit near 58%.
     - The first floorplan is sized from the first synthesis at about 32 um2 a cell.
     - The first-synthesis record ("First synthesis and the choice of LANES"), the sign-off check ``size`` on the synthesized netlist, and ``make check-floorplan``, which holds utilization to 52% within 4 points.
   * - DR-10
     - minor
     - In shift, ``test_se`` opens every clock gate, so the macros are clocked while scan flops toggle A_MEN, A_WEN and A_BIST_EN at random.
     - While ``test_se`` is 1 the wrappers hold A_MEN, A_BIST_MEN and A_BIST_EN low.
     - ``make scan-shift-final`` shifts the final netlist with every macro's A_MEN, A_BIST_MEN and A_BIST_EN watched, and fails if one is high while ``test_se`` is 1.
   * - DR-11
     - minor
     - ``ctrl_rst_n`` falls while BVALID is 1, and the master waits for ever for a response that the slave has forgotten.
     - ``ctrl_rst_n`` is the AXI bus reset, asserted together with the master's reset.
     - Bench run ``+test=reset_ctrl``: ``ctrl_rst_n`` falls while a write response and later a read response wait, the bench's AXI master drops the transfer on ``ctrl_rst_n``, and the first access after the reset completes.
   * - DR-12
     - minor
     - Eight lanes on the 32-bit pixel port would leave four Sobel cores idle without halving the map build.
     - ``LANES`` is 2 or 4.
     - Every bench run reads ID at start-up and fails unless LANES is 2 or 4. ``+test=virus`` prints ``FIGURE lanes``, which the sign-off goal ``map_cycles_at_4_lanes`` uses.
   * - R2-1
     - serious
     - After a core reset with both streams idle, the plan's rule (drop up to and including the next last flag) discards the first complete template set and window whole, and a host waiting for that window's results waits for ever. A last flag cannot tell the tail of a cut stream from a new one.
     - ``pix_first`` and ``tpl_first`` mark the first beat. Beats outside a window or set are dropped, and a beat with the first flag always starts one.
     - Bench run ``+test=reset_core`` keeps and scores the first complete window and set after each core reset. ``+test=framing`` sends beats before any first flag, early and missing last flags, and a first flag in mid-window and mid-set.
   * - R2-2
     - serious
     - With one BIST data net per macro, March C- writes only all-zero and all-one words, so a short between the bit lines of two neighbouring bits of a word is never seen.
     - Two BIST data nets per macro, for even and odd bits, and a second March C- pass with odd bits inverted.
     - ``make bist-fault`` on the RTL and ``make bist-fault-final`` on the final netlist, with a short between bits 7 and 8 of ``u_tstore.u_tmem[2]`` (as an AND and as an OR): BIST flags it only in the second background.
   * - R2-3
     - serious
     - A window with no candidate above the score threshold sends no word, so no last flag appears, the fabric waits, and later results are attributed to the wrong window.
     - Such a window sends one word with the none flag and the last flag set, and every word carries the window number.
     - Bench runs ``+test=reset_core`` and ``+test=framing`` score the ``nopeak`` case against the model. ``+test=windows`` scores eight flat windows, each giving one none word, with the window number wrapping from 15 to 0. The model tests ``test_none_word`` and ``test_nopeak_gives_one_none_word`` check the word.
   * - R2-4
     - serious
     - The control port accepts a BIST start on idle status while the template port still takes beats. Beats 0 and 1 are written and then overwritten by BIST, and the rest of the set completes a set that scores wrongly without any error.
     - The core decides. On the request it closes its input ports, then checks idle, including beats already taken, and answers. The write response waits for that answer.
     - Bench run ``+test=mbist`` sweeps the BIST start against the first template beat. It fails if a start is accepted after a beat was taken, or if none is accepted with the beat 15 cycles late. Starts up to seven cycles ahead of the beat are refused, and the start eight cycles ahead is accepted.
   * - CT-1
     - serious
     - A clock gate and its leaf buffer take about 0.4 ns longer than a free leaf buffer at the slow corner (0.16 ns at fast), twelve gates have more than 64 registers and two more than 512, and some gates spread their registers over 2 mm. Hung like free registers, gated registers arrive late and the skew limit breaks.
     - Gates drive at most four leaf buffers or one ``sg13g2_buf_16`` beside them, with ``sg13g2_buf_8`` levels of eight below it as deep as the gate's register count needs. Late gates move up the trunk, and early leaves are brought into a 0.30 ns window by ``sg13g2_buf_2`` stages, shared ahead of a buffer or gate wherever all its branches need them.
     - ``make check-clock`` (skew and fanout at every corner, SRAM clock pins included) on the final and handed-off databases of the release 1.1 run, and sign-off check ``clocks`` (clock pin slew). At the clock-tree stage the registers lay within 1.827 to 2.198 ns at slow and the skew was 0.531 ns (run record "Release 1.1 clock tree: one trunk, gated branches sized to their load"). The release 1.1 run fails both on its final database: skew 0.920 ns at slow and 0.685 ns at typical on extracted wires, and clock pin slew 218 ps at 5 pins of one rebuilt leaf whose group took a register 160 um away. Both stand in the pending list.
   * - CT-2
     - serious
     - Hanging every gate one level above its nearest free leaf puts up to 58 gates on one trunk net and overloads it.
     - Only gates more than 0.25 ns late at the slow corner move up, one level at a time while a level has room under the fanout limit. A trial that moved every gate to the free registers' median took the free registers 0.4 ns later through the extra load and needed 1,228 hold buffers.
     - The clock-tree stage log prints the moves of each round (21 and 6 gates in the release 1.1 run) and ``make check-clock`` holds the fanout limit on every tree net.
   * - CT-3
     - serious
     - The SRAM buffer of release 1.0 is a sibling of its collar's leaf buffer, so the macro is clocked after the registers that launch its inputs (0.07 to 0.65 ns at slow), and a trial of the new trunk without balance put the SRAMs 0.52 to 0.85 ns ahead of the registers, 1.444 ns of skew at slow.
     - The leaf balance sets each SRAM buffer 0.15 ns ahead of the registers' window at the slow corner, adding stages ahead of it or moving it up its branch. This replaces the fix of DR-6 for release 1.1, within the same skew limit.
     - ``make check-clock`` prints the SRAM clock pin range against the registers at every corner, and sign-off check ``slack`` gives hold at the SRAM inputs at every corner.
   * - CT-4
     - serious
     - About 1,500 of the 2,251 delay cells at the release 1.0 clock tree lead only to SRAM pins, so the goal of at most 1,500 hold cells has no path while the SRAM hold is closed by delay cells.
     - The common trunk removes most delay cells on D and scan inputs. The SRAM input hold is what remains, and the count is held by ``make check-hold-cells``.
     - ``make check-hold-cells``: 1,783 on the final database of the release 1.1 run, against 2,942 in release 1.0, with 1,016 of them leading to SRAM inputs. The miss stands in the pending list.
   * - CT-5
     - minor
     - Trimming with ``sg13g2_buf_8`` as the strong cell downsizes a ``sg13g2_buf_16`` on a late path, and the trim reads only the slow corner.
     - At the clock tree the leaf balance upsizes only leaf drivers, in its first round. The timing ECO's trim keeps ``sg13g2_buf_8``. Every corner is judged by ``make check-clock``.
     - ``make check-clock`` at slow, typical and fast on both databases.
   * - CT-6
     - minor
     - The plan gave no estimate of power or area, and per-leaf delay stages of a first trial added about 55,000 um2.
     - Each trial was measured at the clock-tree stage for tree power at the typical corner, tree cells and hold buffers before a routed run, and stages are shared up the branches.
     - Run record "Release 1.1 clock tree: one trunk, gated branches sized to their load" and the sign-off goals ``power_mw`` and ``cell_area_um2``. In the release 1.1 run the cell area goal is met (967,576 um2) and the power goal missed (118.90 mW against 116), because the timing ECO's trim added 1,732 stages one leaf at a time.
   * - CT-7
     - minor
     - ``-tree_buf`` alone does not remove the ``sg13g2_buf_16`` cells, because the tree builder roots every gated net on the root buffer, and ``-balance_levels`` and ``-obstruction_aware`` are obsolete options.
     - The builder's branches below the gates are replaced, and the obsolete options are gone.
     - Tree cells by master in the run record.
   * - CT-8
     - minor
     - ``scan_lockup_0`` must stay on the leaf of its launching flop, and the scan shift simulation, on cells without delays, cannot see its hold.
     - The gated branch rebuild keeps each register on its gate, and the lockup latch's hold is timed by sign-off in ``shift``.
     - Sign-off check ``slack`` in ``shift`` at every corner, and ``make scan-shift-final`` for the chain order.
   * - IM-1
     - minor
     - Found in the scheduler's design. The plan says that a pass with uneven orientations takes as many cycles as its busiest bank. A window of 16 points cannot see a bank's later points when one orientation is bunched in the set: a rectangle traced edge by edge takes 41 cycles a pass, not 32, and sets from real shapes score 10 to 60% above the busiest-bank count.
     - None in the hardware: a window of all 64 points would not close the select-and-refill loop in one cycle. The specification (Scoring) states the lower and upper bounds, and the 4,096-cycle throughput for distinct banks is met.
     - Bench runs ``+test=dr1``, ``+test=random`` and ``+test=stall`` hold SCORE_CYCLES between the busiest-bank count and 64 cycles a pass plus 16, and print each uneven set's share of that count. The distinct-bank, 9/7, one-orientation and scheduling sets must stay within 16 cycles of the count, there and in ``+test=windows``.
   * - IM-2
     - serious
     - Found in the template store after release 1.1. A load always went to the half that was not the scoring set, which is the half of a waiting set, and the first beat of every new set cleared the waiting flag. A complete set followed by a load that ended early or paused was lost: after a core reset the next window was never scored, and after a scored window the next one was scored with the older set.
     - A waiting set becomes the scoring set whenever no scoring reads the store, so a load always has a free half, and the waiting set changes only when a newer set completes. While one set is scored and another waits, ``tpl_ready`` is low until the scoring ends (interface guide, Template set).
     - Bench run ``+test=tpl_sets``, at ``LANES`` = 2 and, under ``make assertions``, at 4. Two assertions in the template store check that no beat lands while both halves are in use.
   * - IM-3
     - major
     - Found in the front end after release 1.1. After a pixel framing error, MAP_BUSY and the BIST idle check fell in the cycle of the error while the rows taken before it were still being written to the response banks, so a BIST start 2 to 7 cycles later met those writes, against the macros' BIST entry rule.
     - The window stays active until the Sobel stages are empty and the spread unit has no row to compute or write (interface guide, STATUS).
     - Bench run ``+test=bist_drain``, at both lane counts as above, with the SRAM wrappers' assertions.
