Tarifa-SM interface
===================

Tarifa-SM is one flat block, ``tarifa_sm``. You feed it 64 x 64 pixel windows and sets of edge templates, and it returns up to four peaks for each window. This guide gives every port, register and result word, and the outcome wherever two requests meet on one address or resource. The function itself is defined in the specification (section Function).

Ports
-----

Every output comes from a flop, and every input is captured into a flop at the block edge. No combinational path runs from an input to an output. All streaming ports are on ``clk``. The control port is on ``ctrl_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - Core clock, 140 MHz (7.143 ns)
   * - ``ctrl_clk``
     - in
     - 1
     - 
     - south
     - Control clock, 70 MHz, divided from ``clk`` outside the block, rising edges aligned to every second ``clk`` edge, 0 to 0.5 ns after it
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - south
     - Control reset, active low; it is also the AXI bus reset
   * - ``pix_valid``
     - in
     - 1
     - clk
     - north
     - Pixel beat offered
   * - ``pix_ready``
     - out
     - 1
     - clk
     - north
     - Pixel beat can be taken
   * - ``pix_data``
     - in
     - 32
     - clk
     - north
     - Four 8-bit gray pixels, byte i is x = 4k + i
   * - ``pix_first``
     - in
     - 1
     - clk
     - north
     - First beat of a window
   * - ``pix_last``
     - in
     - 1
     - clk
     - north
     - Last beat of a window
   * - ``tpl_valid``
     - in
     - 1
     - clk
     - south
     - Template beat offered
   * - ``tpl_ready``
     - out
     - 1
     - clk
     - south
     - Template beat can be taken. Low after each beat with ``tpl_last`` and while a complete set waits for scoring to end (see Template set)
   * - ``tpl_data``
     - in
     - 64
     - clk
     - south
     - Four template points of 16 bits, point i in bits [16i+15:16i]
   * - ``tpl_first``
     - in
     - 1
     - clk
     - south
     - First beat of a template set
   * - ``tpl_last``
     - in
     - 1
     - clk
     - south
     - Last beat of a template set
   * - ``res_valid``
     - out
     - 1
     - clk
     - south
     - Result word offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - south
     - Result word taken
   * - ``res_data``
     - out
     - 32
     - clk
     - south
     - Result word
   * - ``s_axi_*``
     - 
     - 
     - ctrl_clk
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data, with ``awprot`` and ``arprot``
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - Test mode: reset synchronizers are bypassed
   * - ``test_se``
     - in
     - 1
     - clk
     - west
     - Scan enable
   * - ``test_si``
     - in
     - 8
     - clk
     - west
     - Scan chain inputs
   * - ``test_so``
     - out
     - 8
     - clk
     - west
     - Scan chain outputs, low in the RTL until scan is stitched

Tie ``test_mode``, ``test_se`` and ``test_si`` low in functional operation. The supply ports ``VDD`` and ``VSS`` appear only as TopMetal1 tap pads (see the integration notes in the specification).

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. The protection bits are not used.

Streams
-------

A beat moves on a rising edge of ``clk`` at which both valid and ready are high. Valid may rise and fall freely between beats, and the block never needs valid to stay high. Ready is computed from internal state only, so it never waits for valid.

Pixel window
~~~~~~~~~~~~

A window is exactly 1,024 beats in raster order. Beat b carries the pixels x = 4 (b mod 16) + i, y = b div 16 for i = 0 to 3. The first beat carries ``pix_first`` and the 1,024th carries ``pix_last``.

* A beat with ``pix_first`` starts a window and raises no framing error, even when it arrives as a later beat of a window in progress, the 1,024th included. The window in progress is discarded.
* A beat without ``pix_first`` that arrives outside a window is accepted and discarded with no framing error, whatever its ``pix_last``.
* A ``pix_last`` before the 1,024th beat, or a 1,024th beat without ``pix_last``, is a framing error. The window is discarded and STATUS.PIX_ERROR is set.
* After the 1,024th beat, ``pix_ready`` stays low until the map has been scored. Pixels offered during scoring therefore wait at the port.
* With ``LANES`` = 4 the port takes a beat every cycle. With ``LANES`` = 2 it takes a beat at most every second cycle.

Template set
~~~~~~~~~~~~

A set is exactly 512 beats, 16 beats for each of the 32 rotations. Beat b holds points 4 (b mod 16) to 4 (b mod 16) + 3 of rotation b div 16. The first beat carries ``tpl_first`` and the 512th carries ``tpl_last``. Framing follows the pixel rules, and an error sets STATUS.TPL_ERROR.

.. list-table:: Template point (16 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - valid
     - 0: the point adds nothing to any score
   * - 14:12
     - orientation
     - Quantized gradient orientation, 0 to 7
   * - 11:6
     - dy
     - Row offset from the candidate, 0 to 63
   * - 5:0
     - dx
     - Column offset from the candidate, 0 to 63

The block holds two template sets. When a set completes while no scoring runs, it becomes at once the set that the next scoring start uses, and the other half is free for the next load. During scoring the next set loads into the half that is not being scored. If that load completes before the scoring ends, the set waits, the port takes no beat, and the waiting set becomes the set for the next scoring start when the scoring ends. A load therefore never overwrites a complete set that a later scoring start will use. The waiting set changes only when a newer set completes, and a load that pauses or is cut short never costs you a complete set. A set stays loaded for every later window until a newer set replaces it, a core reset clears it, or a memory BIST run clears it.

``tpl_ready`` is low:

* for one cycle after every beat with ``tpl_last`` is taken,
* while a complete set waits during scoring, from the cycle after its last beat until the ``clk`` edge at which STATUS.SCORING falls,
* while the ports are closed for a BIST request or run (see Memory BIST),
* during a core reset.

A scoring start is the ``clk`` edge at which STATUS.SCORING rises. It uses a set whose last beat was taken at an earlier edge. A set whose last beat is taken at the same edge or later waits for the next scoring start.

A window that completes while no set is loaded is kept, with MAP_FULL at 1 and ``pix_ready`` low, until a set completes. That set then scores it, and scoring starts two core cycles after the set's last beat is taken.

Results
~~~~~~~

Each window gives between one and four result words. The highest peak comes first. The last word of a window carries the last flag. When no candidate qualifies, the window gives exactly one word, with the none flag and the last flag set.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - last
     - Last word of this window
   * - 30
     - none
     - No candidate reached the score threshold; all fields but last and window are zero
   * - 29:28
     - rank
     - Peak index, 0 for the highest
   * - 27:23
     - rotation
     - Rotation that gave the best score
   * - 22:14
     - score
     - Best score, 0 to 256
   * - 13:10
     - cy
     - Candidate row; the candidate sits at y = 4 cy
   * - 9:6
     - cx
     - Candidate column; the candidate sits at x = 4 cx
   * - 5:4
     - 
     - Zero
   * - 3:0
     - window
     - Windows scored since the core reset, modulo 16; the first window is 0

``res_valid`` stays high until the word is taken. A window's scoring starts only when every result word of the window before has been taken, so a slow ``res_ready`` delays scoring but loses nothing.

Control registers
-----------------

The AXI4-Lite slave decodes address bits [11:2]. Bits [1:0] are ignored. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54534D00 + LANES
     - [31:8] 0x54534D, [7:0] ``LANES``
   * - 0x004
     - COMMAND
     - WO
     - 0
     - [0] BIST_START, [1] CLEAR_ERRORS; reads as zero
   * - 0x008
     - STATUS
     - RO
     - 
     - See below
   * - 0x00C
     - MAG_THRESH
     - RW
     - 0x080
     - [10:0] gradient magnitude threshold
   * - 0x010
     - SCORE_THRESH
     - RW
     - 0x080
     - [8:0] score threshold
   * - 0x014
     - BIST_FAIL
     - RO
     - 0
     - [7:0] response banks 0 to 7, [11:8] template macros 0 to 3
   * - 0x018
     - MAP_CYCLES
     - RO
     - 0
     - [15:0] cycles of the last map build, from the first beat taken to the last bank word written, both counted. The count stops at 65,535, which a map build can reach when the pixels arrive slowly.
   * - 0x01C
     - SCORE_CYCLES
     - RO
     - 0
     - [15:0] cycles of the last scoring, from the first template read to the last accumulator update, both counted. The count stops at 65,535.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - CORE_RESET
     - The core domain is in reset
   * - 1
     - MAP_BUSY
     - A window is being received or written to the map. After a framing error it stays 1 until the rows that the window completed before the error have been written to the response banks, and a BIST start in that time is refused.
   * - 2
     - MAP_FULL
     - A complete map waits for scoring or is being scored
   * - 3
     - SCORING
     - Scoring runs
   * - 4
     - RESULTS
     - The results of a scored window are being ranked or wait at the result port. The bit rises one core cycle after SCORING falls, 35 core cycles before ``res_valid`` rises, and falls one core cycle after the window's last word is taken.
   * - 5
     - TPL_LOADING
     - A template set is partly loaded
   * - 6
     - SET_READY
     - A complete template set is available for scoring
   * - 8
     - BIST_BUSY
     - Memory BIST runs
   * - 9
     - BIST_DONE
     - A BIST run has finished since the core reset
   * - 10
     - BIST_FAIL
     - Some macro failed the last BIST run
   * - 12
     - PIX_ERROR
     - A pixel framing error was seen (sticky)
   * - 13
     - TPL_ERROR
     - A template framing error was seen (sticky)
   * - 19:16
     - WINDOW
     - Windows scored since the core reset, modulo 16

MAG_THRESH is sampled when a window's first beat is taken, and SCORE_THRESH when its scoring starts, so a write takes effect from the next window. Byte strobes apply to the RW registers (``s_axi_wstrb[0]`` for bits [7:0], ``s_axi_wstrb[1]`` for bits [10:8]). On COMMAND only ``s_axi_wstrb[0]`` counts, and a write with it low gives no command and gets OKAY.

Where a write meets a core event, count the ``clk`` edges from the one at which the write is taken on the control port (edge 0). The register is written, or the command given, at edge 2, where ``s_axi_bvalid`` also rises for a write without BIST_START. A first beat or a scoring start at edge 0 or earlier uses the old threshold, and one at edge 3 or later uses the new one. A CLEAR_ERRORS command clears the framing errors of beats taken at edge 0 or earlier, and leaves set those of beats taken at edge 3 or later. At edges 1 and 2 either outcome may occur.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - Read or write of a register listed above, as its access allows
     - OKAY
   * - Address not listed
     - SLVERR, read data zero, nothing written
   * - Write to a read-only register
     - SLVERR, nothing written
   * - Read of COMMAND
     - OKAY, data zero
   * - COMMAND write while the core is in reset
     - SLVERR, no command is given
   * - BIST_START refused by the core (see Memory BIST)
     - SLVERR
   * - BIST_START accepted
     - OKAY, sent once the core has accepted
   * - BIST_START and CLEAR_ERRORS in one write
     - As for BIST_START alone. The errors are cleared even when the start is refused with SLVERR.

The slave takes one write (address and data together) and one read at a time. A write response waits for ``s_axi_bready``, and a read response for ``s_axi_rready``, before the next transfer of that kind is taken. A read and a write may be taken at the same edge. When they address the same register, the read returns the value from before the write.

Memory BIST
~~~~~~~~~~~

Writing 1 to COMMAND.BIST_START asks the core to run March C- on all twelve macros. The core decides, and the write response waits for its answer, which takes a few cycles. On the request the core closes the pixel and template ports. ``pix_ready`` and ``tpl_ready`` are low from the fourth ``clk`` edge after the one at which the write is taken, and a beat taken up to and including that edge counts in the idle check. The core accepts only if it is idle:

* no window beat is held or still being written to the map (MAP_BUSY and MAP_FULL are 0),
* scoring does not run,
* no result word waits,
* no template set is partly loaded,
* no BIST runs.

A refused start reopens the ports and changes nothing else. An accepted start runs BIST, with the pixel, template and result ports not ready and not valid. Counted from the first core cycle in which the input ports are closed for the request to the last cycle before they reopen, an accepted run takes exactly 5,130 core cycles. Afterwards both template sets and the map are empty, BIST_FAIL holds one flag for each macro, and STATUS.BIST_DONE is set. Because the core decides after closing its ports, no beat can be taken between the decision and the start of BIST.

BIST runs March C- twice: once with every bit of a word equal, and once with even bits equal to the March value and odd bits inverted. A short or coupling between two neighbouring bits of one word therefore fails the second pass.

Resets
------

Each reset is asserted and released through a two-flop synchronizer of its own domain, so both clocks must run during reset. A reset takes effect at most three edges of its domain's clock after the pin falls, and ends at most three edges after it rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Core state is cleared: both template sets and the map are empty, result words are dropped, the window count restarts at 0, BIST stops and its flags clear. While it lasts ``pix_ready``, ``tpl_ready`` and ``res_valid`` are low, and COMMAND writes get SLVERR. MAG_THRESH and SCORE_THRESH keep their values. STATUS (PIX_ERROR and TPL_ERROR included), BIST_FAIL, MAP_CYCLES and SCORE_CYCLES show core state and are cleared with it.
   * - ``ctrl_rst_n`` alone
     - MAG_THRESH and SCORE_THRESH return to their reset values, and a transfer in flight is dropped. While it lasts every AXI ready and valid output is low. The core carries on, and a window in progress uses the thresholds it sampled. STATUS (PIX_ERROR and TPL_ERROR included), BIST_FAIL, MAP_CYCLES and SCORE_CYCLES show core state and keep it.
   * - both
     - Both of the above.

After a core reset the ports realign without losing data. The block discards beats until one arrives with its first flag set, so a stream that the reset cut is dropped, and a window or set that starts after the reset is kept whole. Drive ``ctrl_rst_n`` together with the reset of the AXI master, so that neither side waits for a response that the other has forgotten.
