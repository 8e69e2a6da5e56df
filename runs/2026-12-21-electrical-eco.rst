Electrical ECO and IR ECO grid: the two classes that release 1.0 left open
==========================================================================

Release 1.0 (run record "Release 1.0: whole sign-off of both configurations") failed sign-off's electrical check on both databases, and DRC on the IR ECO's database. This record traces each to its cause, gives the fix, and the runs that tried it.

Electrical: cause
-----------------

Sign-off's electrical check of the release run found, at the slow corner, slew over the limit at three pins and capacitance over the SRAM read data pins' 64 fF at three (worst ``u_tstore.u_tmem[1]`` A_DOUT[18], 70.67 fF; ``u_rbank[7].u_bank.macro_addr[2]`` D, 2.581 ns against 2.507; ``u_rbank[5]`` A_DIN[44], 0.6027 ns against the macro's 0.5952). Each pin sits on a long wire behind a weak driver: an SRAM read data output driving its capture register or a repair buffer, a hold delay cell driving an SRAM write data input, and an ``sg13g2_nand2_2`` driving an address register 800 um away.

The timing ECO stage runs ``repair_design`` on extracted wires scaled as sign-off scales them, after each of its two rounds. Its log in the release run shows, in round 2, "Found 22 slew violations", "Found 73 capacitance violations" (the counts include its 20% margins) and "Inserted 1 buffers in 94 nets", and no resize. The counts come from the timer on the extracted wires, but the buffers are planned on the resizer's own estimate of each net's Steiner tree, on which these nets pass; this reading of the tool's behaviour was not checked in its source. The earlier attempts at this class (repair at global route with margins, the ECO on extracted wires, the ECO on scaled wires in two rounds) all went through the same command, which is why none of them changed these nets.

Electrical: fix
---------------

A new flow stage, ``electrical`` (``flow/electrical.tcl``), runs after the timing ECO on its routed database. It extracts both corners as the ECO does (capacitance times 1.12 at slow and 0.88 at fast), lists every pin whose slew or capacitance is above 90% of its limit at either corner, from ``report_check_types`` sorted by slack, and buffers each net where its cause lies:

- a driver over its load limit, or a cell input with a slow slew, gets a buffer right after the net's driver (``sg13g2_buf_4``, or ``sg13g2_buf_8`` where the net's pins span more than 500 um);
- an SRAM input (limit 0.595 ns at slow) gets an ``sg13g2_buf_4`` in front of it, so that the long wire ends at a cell input, whose limit is 2.5 ns.

Only the new buffers are placed, with every other cell locked; the nets that they split are routed again (incremental global route, then detailed route), and antennas on them are repaired as in the timing ECO. A second round runs when the first leaves a pin above 90%. Every row of the report must parse and the last row must be under the share, or the stage stops.

The first version put every buffer after the driver. On the release run's ECO database (the flow of 058dec4, same inputs as now) it cleared the seven pins over the limit, but the SRAM BIST address net ``net24332`` (853 um, six antenna diodes after its reroute) left ``u_rbank[4]`` A_BIST_ADDR[2] at 0.6136 ns against 0.5952, from 0.5697 before: the wire itself sets that slew, so a stronger driver at its far end does not help. The second version, the one committed, buffers SRAM inputs in front of the pin.

.. list-table:: The committed stage on the release run's ECO database, the stage's own extraction at slow
   :header-rows: 1

   * - Figure
     - Before
     - After round 1
     - After round 2
   * - Pins over a limit
     - 7
     - 0
     - 0
   * - Pins above 90% of a limit
     - 26
     - 3
     - 0
   * - Buffers added
     -
     - 25 (5 in front of SRAM inputs, 20 after drivers)
     - 3 (2 and 1)
   * - Nets routed again
     -
     - 50
     - 6
   * - Setup WNS, slow (scheduler at 70% of the period)
     - -0.177 ns
     - -0.176 ns
     - -0.177 ns
   * - Hold WNS, slow and fast
     - +0.049 and +0.029 ns
     - +0.049 and +0.029 ns
     - +0.049 and +0.029 ns

The worst pins before the stage were ``u_tstore.u_tmem[1]`` A_DOUT[18] at 111.2% of 64 fF, ``u_rbank[0]`` A_DOUT[12] at 103.9%, ``u_rbank[7].u_bank.macro_addr[2]`` D at 103.0% of 2.507 ns and ``u_rbank[5]`` A_DIN[44] at 101.3% of 0.5952 ns. The legalizer moved one new buffer 73.7 um from the spot asked for, a buffer at an SRAM's pin edge. The stage ran at 4 threads beside other runs: 164 s an extraction, 1,203 and 1,197 s for the two detailed routes (most of it the router's pin access over the whole block), and 1,243 s for one antenna round of round 1.

IR ECO grid: cause and fix
--------------------------

The release run's IR ECO database failed DRC on 146 TopMetal1 markers (``topmetal1_drw_Offgrid``, first at (2416.21, 337.252) um) and one TM1.a marker (a TopMetal1 shape 1.26 um high and 3.68 um wide, from y 668.43 to 669.69 um at x 3104.68 to 3108.36 um).

- Off-grid: the ECO snapped a new strap's x to 10 nm, but took its ends from the hot boxes' edges and the tap row, unsnapped; the markers come in pairs, at both corners of a strap end, at y values such as 337.252 um. The ECO now rounds each strap's lower end down and upper end up to 10 nm.
- TM1.a: a via stack's TopMetal1 pad (3.68 x 1.26 um) stood alone beyond a new strap's end. A stack went wherever a rail lay within 10 um of a hot box along x, while the strap over it spans only the boxes that it crosses; a pad past the strap's end is then narrower than the 1.64 um minimum. The ECO now puts a stack, or a Metal5 segment's via, on a new strap only where the strap covers the via's whole TopMetal1 pad.

The fixed ECO ran on the release run's final database, with the release run's hot spots. An OpenROAD count of the TopMetal1 shapes on VDD and VSS found 73 rectangles with a coordinate off the 5 nm grid in the release run's IR ECO database and none in the new one (9,508 shapes). The new ECO placed 3 stacks and 2 Metal5 segments fewer than the release run's (200 and 134 stacks, 86 and 72 segments on VDD and VSS), rerouted 448 nets, left no antenna net, and made no endpoint worse than at its start. That count is not a DRC run; the kit's rules were run on the IR ECO's database of the second release run.

Result in the second release run
--------------------------------

The second release run (run record "Release 1.0, second run: both configurations after the electrical ECO") built every stage from an empty folder with these fixes. On its own routed design the electrical ECO found 29 pins above 90% of a limit and 10 over it, added 28 buffers in round 1 and one in round 2, and left none above 90%. Sign-off's electrical check then passed on both databases (worst slew 0.5304 ns against 0.5952, worst load 57.39 fF against 64), and its DRC passed on the IR ECO's database with 0 markers. Both configurations gave SIGNOFF PASS.

.. list-table:: Sign-off's electrical and DRC checks, both release runs
   :header-rows: 1

   * - Check
     - First release run
     - Second release run
   * - electrical, final database
     - fail: 3 slew and 3 capacitance pins over at slow, worst 70.67 fF against 64
     - pass: 0 pins over at every corner
   * - electrical, IR ECO database
     - fail: the same pins
     - pass: 0 pins over at every corner
   * - drc, IR ECO database
     - fail: 146 ``topmetal1_drw_Offgrid``, 1 ``TM1.a``
     - pass: 0 markers
