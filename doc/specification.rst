Tarifa-SM specification
=======================

Tarifa-SM is the gradient-orientation shape matcher of an automated optical inspection vision processor. It takes a 64 x 64 window of 8-bit gray pixels, turns it into eight maps of orientation responses, and scores 256 candidate positions of an edge template at 32 rotations. For each window it reports the four highest local peaks of the best score over rotations. It is one flat block, ``tarifa_sm``, in IHP SG13G2 at 140 MHz, with about 35,400 synthesized cells and twelve single-port SRAMs.

Ports, registers and result words are in the Tarifa-SM interface guide. This document gives the function, the pipeline, the memories, clocks and resets, and the floorplan with the budgets behind it.

Normal operation
----------------

You first load a template set on the template port: 512 beats, 32 rotations of 64 points. You then send windows on the pixel port, 1,024 beats each. Each window goes through two phases:

#. Map build. The front end computes a Sobel gradient at every pixel, keeps the pixels whose gradient magnitude exceeds MAG_THRESH, and quantizes their direction to one of eight orientations. The spread unit ORs the orientations over a 4 x 4 neighbourhood and converts each pixel into eight 3-bit responses, one for each orientation, which it writes into eight response banks. At four pixel lanes the map is complete about 1,050 cycles after the first beat.
#. Scoring. The point scheduler reads the template set and issues up to eight points a cycle, one to each response bank. The scoring array sums the responses of every point at 16 candidate positions at once. A candidate row at one rotation is a pass, and 16 rows at 32 rotations take 4,096 cycles when every group of eight points falls in eight distinct banks. The result unit keeps the best score and rotation of each candidate, finds the local maxima that reach SCORE_THRESH, and sends the four highest on the result port.

The pixel port is closed during scoring, because the banks have one port each. A new set loads into the idle half of the template store while the other half is scored. Once the new set is complete, the template port closes until the scoring ends, and the new set is used from the next scoring start on.

Function
--------

This section defines the output bit for bit. The reference model follows it, and the testbench checks the RTL against the model.

Gradient and orientation
~~~~~~~~~~~~~~~~~~~~~~~~

Let p(x, y) be the pixel at column x and row y, 0 to 63. For 1 <= x <= 62 and 1 <= y <= 62:

* gx = p(x+1, y-1) + 2 p(x+1, y) + p(x+1, y+1) - p(x-1, y-1) - 2 p(x-1, y) - p(x-1, y+1)
* gy = p(x-1, y+1) + 2 p(x, y+1) + p(x+1, y+1) - p(x-1, y-1) - 2 p(x, y-1) - p(x+1, y-1)
* m = \|gx\| + \|gy\|, 0 to 2,040

The pixel is an edge when m > MAG_THRESH. Pixels on the window border (x or y equal to 0 or 63) are never edges.

The orientation of an edge is its direction modulo 180 degrees, in eight bins of 22.5 degrees. First fold the vector so that it points right: if gx < 0, or gx = 0 and gy < 0, negate both. Then, with a = \|gy\|:

.. list-table::
   :header-rows: 1

   * - Test, in order
     - gy >= 0
     - gy < 0
   * - 256 a < 106 gx
     - 0
     - 7
   * - a < gx
     - 1
     - 6
   * - 256 a < 618 gx
     - 2
     - 5
   * - otherwise
     - 3
     - 4

The constants 106/256 and 618/256 stand for tan 22.5 and tan 67.5 degrees. The orientation byte o(x, y) has bit k set for an edge of orientation k, and is zero for every other pixel.

Spread and responses
~~~~~~~~~~~~~~~~~~~~

The spread byte is the OR of the orientation bytes over the 4 x 4 neighbourhood that starts at the pixel, where pixels outside the window count as zero:

    s(x, y) = OR of o(x + u, y + v) for u, v = 0 to 3

The response of orientation k at a pixel measures how close k is to the nearest orientation present in its spread byte. With d(k, j) the circular distance between orientations (min(\|k - j\|, 8 - \|k - j\|), 0 to 4):

    r_k(x, y) = max over the set bits j of s(x, y) of (4 - d(k, j)), and 0 when s(x, y) is zero

A response is therefore 4 for an exact match, 3 for one bin off, down to 0 for a perpendicular edge.

Scores
~~~~~~

A template rotation has 64 points with fields valid, orientation k, dy and dx. Candidate (cx, cy), for cx and cy from 0 to 15, sits at x = 4 cx, y = 4 cy. Its score at rotation t is

    S(cx, cy, t) = sum over the valid points of rotation t of r_k(4 cx + dx, 4 cy + dy)

where a point whose position lies outside the window (x or y above 63) adds zero. A score lies between 0 and 256.

The best score B(cx, cy) is the largest S over the 32 rotations, and its rotation R(cx, cy) is the lowest t that gives it.

Peaks and results
~~~~~~~~~~~~~~~~~

A candidate qualifies when B >= SCORE_THRESH. It is a peak when it qualifies and is a local maximum on the 16 x 16 candidate grid: its B is strictly greater than that of each neighbour that comes before it in raster order (up-left, up, up-right, left) and at least that of each neighbour after it (right, down-left, down, down-right). Neighbours outside the grid are ignored. Within a plateau of equal scores, a candidate is a peak only when no earlier neighbour has the same score. A compact plateau therefore gives one peak, its first candidate in raster order, while a plateau that opens upward, such as a U, gives one at the top of each arm.

The reported peaks are the four with the highest B, in falling order of B. Where B is equal the candidate earlier in raster order (lower 16 cy + cx) comes first. The window gives one result word for each reported peak, with rank 0 for the first, and the last flag on the final word. With no peak it gives a single word with the none flag and the last flag. The word layout is in the interface guide.

Pipeline and throughput
-----------------------

Map build
~~~~~~~~~

With ``LANES`` Sobel cores the front end takes LANES pixels a cycle. Two line buffers of 64 pixels hold the rows above the incoming one, and each Sobel core works one row behind the input. Orientation bytes go into line buffers in the spread unit. Once the orientation rows y to y + 3 are complete, the spread unit computes row y, 16 pixels a cycle, and writes the four words of that row into every bank in four cycles (one x-phase a cycle, all eight banks in parallel). After the last beat, rows 59 to 63 remain, so the map completes about 20 write cycles after the last orientation row. The bench measures the map build time as ``map_cycles``, from the first beat taken to the last bank word written. The limit is 1,100 cycles at four lanes, and the figure scales inversely with the lanes.

Scoring
~~~~~~~

Scoring runs passes in the order cy = 0 to 15 outside and rotation t = 0 to 31 inside. A pass reads its rotation's 64 points as eight groups of eight, one template read a cycle, and issues them to the banks of their orientations.

The point scheduler keeps a window of pending points, each with its bank as a one-hot vector decoded when it enters, and a pass tag. In every cycle each bank takes its oldest pending point of the oldest pass that still has points pending, and the freed places refill from the prefetch buffer in the same cycle. An issue cycle therefore belongs to exactly one pass and carries one tag (cy, t, first, last). Points with valid = 0 still take their bank's slot and add zero.

The window holds 16 points, two groups of eight. A pass whose points fall unevenly takes at least as many cycles as its busiest bank has points, and at most 64, because the oldest pending point always issues. It reaches the lower bound whenever every bank's points are spread over the pass so that the window always holds the next point of the busiest bank, as for a set with nine points of one orientation and seven of another in each rotation (9 cycles a pass), a rectangle whose two orientations alternate (32), or a single orientation (64). A set whose points of one orientation are bunched, such as a rectangle traced edge by edge, takes more (41 cycles a pass instead of 32), and sets taken from real shapes score 10 to 60% above the lower bound. This select-and-refill loop closes in one cycle, and its budget after placement is 70% of the period.

.. list-table:: Scoring stages
   :header-rows: 1

   * - Stage
     - Place
     - Work
   * - S0
     - scheduler
     - Issue registers: for each bank, point fields and an issue flag; the pass tag
   * - S1
     - beside each bank
     - Address register: word 4 (4 cy + dy) + (dx mod 4), read enable low when 4 cy + dy > 63 or no point is issued
   * - S2
     - macro
     - SRAM read; A_DOUT goes straight into capture flops beside the macro
   * - S3
     - beside each bank
     - Shift of the 16 responses by dx div 4 (candidate cx takes element cx + dx div 4, zero past element 15), masked by the point's valid and window flags
   * - S4
     - scoring array
     - Transport, then the adder tree: for each candidate the sum of up to eight responses
   * - S5
     - scoring array
     - Accumulate: a cycle tagged first loads the sum, others add it; a cycle tagged last hands the total to the result unit

Issue to accumulator update therefore takes six cycles, within the budget of seven. The tag travels with the data, so the first cycle of a pass starts from zero with no bubble between passes. The bench measures ``score_cycles`` from the first template read, which follows the scoring start, to the last accumulator update. With distinct banks it is 4,096 issue cycles plus the template read and the pipeline, and the limit is 4,112.

Results
~~~~~~~

When the pass of rotation 31 ends, the row's best scores are final. The result unit keeps the best score and rotation of the 16 candidates of the current row and the best scores of the two rows before it. When row cy is final it tests row cy - 1 for peaks, one candidate a cycle, and inserts each peak into a four-entry list ordered as the Function section defines. After row 15 it tests row 15 with no row below. It then loads the list into the result port and sends it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - Edge front end
     - ``tsm_frontend``
     - Pixel port and framing, two pixel line buffers in flops, ``LANES`` Sobel cores, threshold, orientation
   * - Spread and response
     - ``tsm_spread``
     - Orientation line buffers, 4 x 4 OR, responses, 16-pixel bank words for each x-phase
   * - Response bank
     - ``tsm_rbank`` (x 8)
     - One 256x48 macro with its address, write data and capture registers, and its BIST compare
   * - Template store
     - ``tsm_tstore``
     - Template port and framing, two sets in four 256x64 macros, set states, 8-point reads for the scheduler
   * - Point scheduler
     - ``tsm_sched``
     - Template prefetch, pending window, per-bank select and refill, pass tags
   * - Scoring array
     - ``tsm_score``
     - Bank addresses, response shift, adder trees and 16 accumulators of 9 bits
   * - Result unit
     - ``tsm_result``
     - Best score and rotation, threshold, 3 x 3 peaks, four-entry list, result port
   * - Core sequencer
     - ``tsm_seq``
     - Window, scoring and BIST sequencing, the BIST start decision, status
   * - Control
     - ``tsm_ctrl``
     - AXI4-Lite slave and registers on ``ctrl_clk``
   * - Memory BIST
     - ``tsm_mbist``
     - March C- on all twelve macros at once, two data backgrounds, fail flags
   * - Wrappers
     - ``tsm_sram_256x48``, ``tsm_sram_256x64``, ``tsm_clock_gate``, ``tsm_sync``
     - Kit SRAM macros, ``sg13g2_slgcp_1`` clock gates, two-flop synchronizers

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_rbank[0..7]``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - Response bank k holds r_k
   * - ``u_tmem[0..3]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - Template set A in 0 and 1, set B in 2 and 3

Response bank k holds r_k for the whole window. Word 4 y + phase holds the pixels x = 4 j + phase, j = 0 to 15, with r_k(4 j + phase, y) in bits [3 j + 2 : 3 j].

Point p of rotation t of a set lies in the set's macro (p div 4) mod 2, at address 8 t + p div 8, in bits [16 (p mod 4) + 15 : 16 (p mod 4)]. One read of both macros of a set at address 8 t + g therefore gives points 8 g to 8 g + 7. Template beat b goes to macro (b mod 16) mod 2 of its set, at address 8 (b div 16) + (b mod 16) div 2, whole.

Macro timing
~~~~~~~~~~~~

At the slow corner the read access is 5.26 to 5.33 ns, or 5.60 ns with the 5% derate, so nothing but wire sits between A_DOUT and its capture flop, which leaves about 1.0 ns of slack. Input hold at the slow corner is 0.85 ns on address and controls and 1.08 ns on A_DIN and A_BIST_DIN (0.34 and 0.42 ns at the fast corner). Address, control and write data are launched from registers beside the macro, so each of these pins needs about 0.8 ns of added delay at the slow corner, about two delay cells. A_CLK and A_BIST_CLK share a buffer of their own beside the macro, fed from the branch of the macro's own registers and set 0.15 ns ahead of the registers' 0.30 ns window at the slow corner on placement estimates. The skew over all sinks, SRAM clock pins included, must stay under 0.6 ns at every corner on extracted wires, which ``make check-clock`` holds. A_BM and A_BIST_BM are tied high, because every write is a whole word. A_DLY is tied high, as the datasheet asks.

While ``test_se`` is 1 the wrapper holds A_MEN and A_BIST_MEN low and A_BIST_EN low, so scan shift cannot read or write a macro. The wrapper also checks, by an assertion, that A_MEN and A_BIST_MEN are low at the clock edge before, at and after every change of A_BIST_EN, as the datasheet asks.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all twelve macros in parallel through their BIST ports, with the same address sequence for all:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

It runs twice. In the first pass every bit of a word takes the March value. In the second, even bits take the March value and odd bits its inverse. Each macro has two BIST data nets, one for its even bits and one for its odd bits, each driven by one register beside the macro and delayed once ahead of its fanout. During a read the data nets carry the expected value. The wrapper compares the captured read data with the expected pattern and sends one mismatch bit to the BIST controller, which keeps a sticky fail flag for each macro.

A run begins and ends with the enables low for one cycle on each side of the A_BIST_EN change. The March takes 2 x 10 x 256 = 5,120 cycles, and with the decision, entry and exit the input ports stay closed for 5,130 cycles.

The start is decided in the core domain. The control port raises a request. The sequencer closes the pixel and template ports in the next cycle, and one cycle later, with no beat in flight, checks that the core is idle as the interface guide defines. It answers accepted or refused, and the answer is held for two core cycles so that the control domain sees it at one ``ctrl_clk`` edge. The control port sends the write response after the answer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Domain
   * - ``clk``
     - 7.143 ns (140 MHz)
     - ``func``
     - Everything but the control registers
   * - ``ctrl_clk``
     - 14.286 ns (70 MHz)
     - ``func``
     - AXI4-Lite slave and control registers
   * - both ports
     - 40 ns (25 MHz)
     - ``shift``
     - Scan shift, from the chip's test controller

``ctrl_clk`` is divided from ``clk`` by the chip's clock unit and is synchronous to it. Its rising edges fall on every second rising edge of ``clk``, 0 to 0.5 ns late at the pins. Control crosses between the domains without synchronizers and is timed as a synchronous path. A command from the control domain is a level held for one ``ctrl_clk`` cycle, which the core turns into a single-cycle pulse by edge detection. Every signal from the core to the control domain is held for at least two core cycles.

Each reset is active low and goes through a two-flop synchronizer of its own domain, which both asserts and releases it on a clock edge. The synchronized reset drives the asynchronous reset pins of the domain's flops, so every reset edge falls on a clock edge of that domain. The control domain reads the core's synchronized reset state directly. In ``test_mode`` both synchronizers are bypassed, so that the tester controls the resets.

A reset of one domain alone does the following:

* Core reset. All core state clears. Both template sets and the map are marked empty, result words are dropped and the window count restarts. While the reset lasts, ``pix_ready``, ``tpl_ready`` and ``res_valid`` are low, STATUS.CORE_RESET is 1, and the control port refuses commands with SLVERR. MAG_THRESH and SCORE_THRESH keep their values. STATUS (PIX_ERROR and TPL_ERROR included), BIST_FAIL, MAP_CYCLES and SCORE_CYCLES show core state and are cleared with it. After the reset, each port discards beats until one arrives with its first flag.
* Control reset. MAG_THRESH and SCORE_THRESH return to their reset values, a transfer in flight is dropped, and while the reset lasts every AXI ready and valid output is low. The core carries on. A window in progress keeps the thresholds that it sampled, and a BIST run in progress completes. STATUS (PIX_ERROR and TPL_ERROR included), BIST_FAIL, MAP_CYCLES and SCORE_CYCLES show core state and keep it.

Scan and test
-------------

Every flop is a scan flop. Scan is stitched after placement into eight chains whose lengths differ by at most one, from ``test_si[i]`` to ``test_so[i]`` on the west edge. A lockup latch sits where a chain passes from the ``clk`` tree to the ``ctrl_clk`` tree, and no chain ends on the first stage of a synchronizer. In ``shift`` the chip drives both clock ports with the 25 MHz shift clock. Every clock gate is ``sg13g2_slgcp_1`` behind ``tsm_clock_gate``, with its scan enable on ``test_se``, so all gated registers shift.

Floorplan and clocking
----------------------

The outline is 4:1, east to west, between the image front end to the north and the fabric to the south. The die area is (cell area + macro area) / 0.52, fixed at RTL freeze from the synthesized netlist with scan flops and the planned hold cells: 3,673.44 x 937.44 um (see Sizes and margins).

::

    north edge: pix_* at the centre
    +------------------------------------------------------------------------------+
    | north band: front end at the centre, spread and bank write assembly          |
    | [rbank0 ][rbank1 ]  pins north   centre gap:    [rbank4 ][rbank5 ]            |
    | [rbank2 ][rbank3 ]  pins south   scoring array, [rbank6 ][rbank7 ]            |
    |                                  result unit                                 |
    | south band: scheduler at the centre, control, BIST, port registers            |
    | [tmem0      ][tmem1      ]   pins north   [tmem2      ][tmem3      ]          |
    +------------------------------------------------------------------------------+
    south edge: tpl_*, res_*, s_axi_*, clocks and resets in the centre
    west edge: test_*

The eight banks form a spine near mid-height, two rows back to back. Four banks lie west of a centre gap and four east of it. The upper row faces the north band, the lower row the south band, and each bank's registers sit at its pin edge. The scoring array and the result unit sit in the centre gap, on the 50% supply tap. Because Metal1 to Metal4 are blocked over the macros and Metal5 runs east-west, the gap is also the north-south routing corridor. The template macros line the south edge with pins facing north, one macro of each set on each side of the centre, so that both sets are equally far from the scheduler. The spine's height is set from the unit areas of the first synthesis, so that both bands land at similar density.

``clk`` enters at the centre of the south edge and is balanced from one root along the long axis. The ``ctrl_clk`` tree is matched to the insertion delay of the ``clk`` tree, because the crossings are timed as synchronous. Both trees use buffers of fanout 8 at most.

The clock gates and the free registers hang from one trunk, clustered together at its leaf level, so that a path between a gated and a free register shares its clock path down to their common leaf and the 5% derate counts only below it. Below each gate the registers are cut by location into groups of at most eight, each driven by an ``sg13g2_buf_4`` (``sg13g2_buf_8`` where a group spans more than 80 um). A gate drives up to four such buffers, and a gate with more drives one ``sg13g2_buf_16`` placed beside it, which feeds ``sg13g2_buf_8`` levels of eight. A gate whose registers still arrive more than 0.25 ns after the median at the slow corner is moved up its branch of the trunk. Every leaf is then brought within 0.30 ns of the latest registers (the 99th percentile at the slow corner) by ``sg13g2_buf_2`` stages ahead of its driver. Stages that every branch of a buffer or gate needs go once ahead of that buffer or gate. The trunk levels are ``sg13g2_buf_8`` under an ``sg13g2_buf_16`` root.

Supply
~~~~~~

The grid has Metal1 followpins, horizontal Metal5 straps and vertical TopMetal1 straps. Metal5 also crosses each macro's Metal4 supply pins. The chip feeds each rail from TopMetal2 straps through TopVia2 arrays onto a TopMetal1 tap pad at 10, 30, 50, 70 and 90% of the die width, at mid-height. TopMetal2 belongs to the chip and carries no block metal.

Antennas
~~~~~~~~

Every SRAM input, and every cell input that an SRAM output drives, has an ``sg13g2_antennanp`` diode on its net beside it, in the first row past the pin halo for an SRAM pin. The diodes are placed after the timing repair at global route, before the router's own antenna repair. A pin keeps its diode while it stays on the same net, wherever the legalizer put the diode, and each ECO that splits such a net puts a diode on the new net. The SRAM abstracts give only the gate area of an input, while the layout also counts the wire inside the macro (up to 70 of the cumulative ratio limit of 200) and the metal that joins an output's driver, so these nets are protected whatever layers the router takes. Other nets get diodes from the router's antenna repair, with a 30% margin on the ratio.

Sign-off's antenna check reads the SRAM abstracts only. ``make check-antenna`` therefore runs the kit's antenna deck on the streamed layout, with the metal and gates inside the macros, made strict so that a diode or driver counts only from the metal that joins it. Each cumulative ratio must stay under 200. The ECO stages route nets again after their last antenna repair, so the flow's last stage before the final database, the antenna ECO, runs the same check on the electrical ECO's layout and puts a diode beside each cell input that a marker names, placing only the new diodes and routing only their nets again. A marker inside an SRAM is not mended there. The final layout is checked again.

Sizes and margins
-----------------

Cell area. The planned storage alone is 7,000 to 9,000 scan flops of about 64 um2 each, so the cells take about 0.9 mm2. The original estimate of about 31,000 cells, 32 um2 each before hold cells, was made before any synthesis. At ``LANES`` = 2, the low end of its range, synthesis of the frozen RTL gives 35,397 cells (33,385 logic cells and 8,841 flops), and that count is the plan from RTL freeze on. The hold cells at the macro inputs come to about 1,500 delay cells after the shared BIST data nets, and they are counted in the area that sets the outline. The first floorplan is sized from the first synthesis.

Outline. The outline is fixed from the frozen netlist (see RTL freeze). Its synthesized cells, with every flop counted as the scan flop that replaces it (8,843 flops), take 771,196 um2; the 1,500 planned hold cells (sg13g2_dlygate4sd3_1) add 24,494 um2 and the twelve macros 939,521 um2, 1,735,211 um2 in all. At 52% utilization the core needs 3,336,944 um2, which at 4:1 on the row grid is a core of 3,653.28 x 914.76 um with the margins, a die of 3,673.44 x 937.44 um, or 3.444 mm2. The netlist of the RTL frozen before the two mends gave a die of 3,685.44 x 937.44 um (3.455 mm2), which is the ceiling of the die area.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of the design files of commit 0a3f886. The reports of the first full pass (structure, crossings, gatesim, coverage and mutants) called for no RTL change, since the inputs and outputs that structure finds unread or constant are those the interface guide leaves unused or fixes at zero (run record "First full pass: routed design and the whole sign-off"). Two failing cases changed the RTL after that, each with a bench run that fails without the change. The template store no longer lets a load overwrite a complete set that a later scoring start uses (commit a454932), and the front end keeps MAP_BUSY high after a pixel framing error until the rows taken before it are written to the map (commit 0a3f886). Any further RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

Timing at the ports. Pixel inputs and outputs have 2.9 ns of the 7.14 ns period outside the block, templates and results 3.6 ns, and the control port 6.4 ns of its 14.29 ns period. Each port is registered at its edge, so each budget leaves more than 2.5 ns inside the block for wire and one gate.

Hold at the SRAM inputs. The macros want 1.08 ns of hold on A_DIN and A_BIST_DIN and 0.85 ns on the address at the slow corner. A register beside the macro gives about 0.3 ns of clock to output, so each of the 48 or 64 data pins needs about 0.8 ns more, two delay cells. The BIST data nets are two a macro and are delayed once ahead of their fanout, so they add 24 delay cells, not 1,280.

IR drop. The limit is 2% of 1.2 V at 1.25 times the virus power, which is 1.6%, or 19.2 mV, at the virus power itself. A read costs about 38 pJ, so eight banks read every cycle draw about 42 mW, and the virus power is estimated at 100 to 130 mW, about 110 mA a rail and 22 mA a tap. A tap feeds a sheet of about 760 x 950 um. In a sheet of resistance R fed at a point, the drop from radius r0 to radius r1 is (I R / 2 pi) ln(r1 / r0). With TopMetal1 (0.021 ohm/sq) at 3% of the area for each rail and Metal5 (0.103 ohm/sq) at 10%, the sheet is about 0.7 ohm/sq up and down and 1.0 ohm/sq across. From a pad of about 10 um to 400 um, that gives (0.022 x 0.85 / 6.3) x 3.7, about 11 mV, within the 19.2 mV limit with room for the Metal1 rails and vias. The scoring array draws several times the average density, so the ECO after routing adds straps and vias over the array and the spine, and the grid leaves every second TopMetal1 track free there for them.

IR drop ECO
-----------

Hot spots of static drop on the routed design are cleared by an ECO on the frozen design's final database. The RTL and the flow scripts stay as they are, so that make rebuilds that database, and the ECO then adds supply metal to it and moves clock buffers apart. The ECO's database has its own sign-off configuration, with the block's limits, a frozen table and the targets below.

Hot spots
~~~~~~~~~

You find the hot spots in the node voltages of a sign-off IR run on the final database, at the virus power, with each rail fed at its five taps. The drop of a VDD node is 1.2 V less its voltage, and the drop of a VSS node is its voltage.

* A node is hot when its drop is at least 80% of the worst drop on its rail.
* Hot nodes are binned in tiles of 20 x 20 um, and tiles that touch, corners included, form one hot spot.
* A hot spot with fewer than 20 hot nodes is ignored.
* The box of a hot spot is the bounding box of its hot nodes.

On the first full pass the worst drop was 8.70 mV on VDD and 8.45 mV on VSS, so the thresholds were 6.96 and 6.76 mV. VDD had three hot spots and VSS five. The largest on each rail covers the south band and the western half of the centre gap, from about 925 to 2,150 um across and from the south edge up to 650 um, between the taps at 30% and 50% of the width. Its worst node lies just above the north-east corner of ``u_tstore.u_tmem[2]``, at about (1,610, 136) um, where the macro's current and the south band's share the TopMetal1 straps up to the taps.

Changes
~~~~~~~

Over each box, the ECO puts two TopMetal1 straps of the box's rail into every gap between that rail's TopMetal1 straps, so the box has three times the straps it had. Each new strap runs from the box to the taps' row at mid-height and is joined to every Metal5 strap of its rail that it crosses. Within 10 um of the box, via stacks join the new straps to the Metal1 rails, and Metal5 segments on rails of the same net join neighbouring straps. A stack or segment goes only where the tracks are free, or where at most two signal nets, each with at least 0.15 ns of setup slack and 0.05 ns of hold slack, can be routed again. A strong leaf buffer of a clock tree (``sg13g2_buf_8`` or ``sg13g2_buf_16``) in a box that has another strong clock buffer within 6 um moves up to 24 um, to a place clear of the others, with its connections unchanged. Only the nets that a stack blocks and the nets of the moved buffers are routed again. Antenna faults on the rerouted nets are then repaired with diodes, as after detailed routing, in up to three rounds. Every new shape's edges lie on a 10 nm grid, twice the kit's TopMetal1 drawing grid, and a stack or a segment's via goes on a new strap only where the strap covers the via's whole TopMetal1 pad; the release run's ECO broke both rules (run record "Electrical ECO and IR ECO grid: the two classes that release 1.0 left open").

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Target after the ECO
   * - Worst static drop on VDD at the virus power
     - 8.70 mV
     - 7.5 mV or less
   * - Worst static drop on VSS at the virus power
     - 8.45 mV
     - 7.5 mV or less
   * - Endpoints that miss setup or hold
     - as measured
     - none that met its limit before the ECO
   * - Worst and total negative slack of setup and hold, at the slow and fast corners
     - as measured
     - none more than 5 ps worse than before the ECO

The taps, their pads and TopMetal2 are the chip's, so the drop from each pad out along the strap under it stays as it is, and the ECO can only lower the resistance between the pads and the hot spots. On the first full pass's database the ECO gave 7.38 mV on VDD and 7.25 mV on VSS at the same virus power. The target of 7.5 mV asks for 14% less drop than the first pass on VDD and 11% less on VSS, and leaves about 0.1 mV for the placement and power of a rebuilt database. Sign-off gives the worse of the two rails as one figure, so one bound of 7.5 mV holds both. In the release run (run record "Release 1.0: whole sign-off of both configurations") the final database dropped 8.16 mV on VDD and 8.34 mV on VSS, and the ECO's database 6.96 mV and 7.24 mV. In the second release run (run record "Release 1.0, second run: both configurations after the electrical ECO") the final database dropped 8.16 mV on VDD and 8.32 mV on VSS, and the ECO's database 7.00 mV and 7.21 mV.

Every timing target of this specification holds for the ECO's database as for the block, and the ECO gives none of them up. The ECO times its database with the flow's extraction at the slow and fast corners, in the functional mode, against its start. The scheduler loop's budget of 70% of the period applies at placement, so there the loop is held to the full period, as sign-off holds it. An endpoint that the ECO made worse is repaired on the extracted wires by sizing, with every cell held but the ones on that endpoint's worst path, and the ECO fails if it misses a target in the table. An endpoint that missed its limit before the ECO may end a little worse where the repair of a path that it shares made the others better.
