Run table
=========

Each row is one run of the flow that decided something. Timing is at the slow corner with 5% derate and 0.21 ns setup uncertainty, before the clock tree with ideal clocks unless the stage says otherwise. Hold is the worst of the slow and fast corners. Cells count every instance of the netlist, the twelve macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - First synthesis, LANES 4
     - before 20d3d96
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 682,108
     - 34,882
   * - First synthesis, LANES 2
     - before 20d3d96
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 666,235
     - 34,501
   * - First placement
     - RTL of a734776, LANES 4
     - placement
     - +0.119
     - 0
     - -0.761
     - 
     - 
     - 
     - 
   * - First run to global route
     - RTL between 20d3d96 and 18b08c5, LANES 2
     - placement
     - +0.167
     - 0
     - -0.727
     - 
     - 
     - 808,765
     - 
   * - Same database
     - as above
     - global route
     - -3.25
     - -21.8
     - 
     - 0
     - 
     - 
     - 
   * - Scheduler loop budget
     - 87e1c12
     - placement
     - +0.157
     - 0
     - -0.724
     - 
     - 
     - 839,869
     - 39,924
   * - First clock tree, repaired
     - 6eb3af5
     - clock tree
     - +0.046
     - 0
     - +0.043
     - 
     - 
     - 
     - 
   * - Same database, before repair at global route
     - 6eb3af5
     - global route
     - -1.538
     - -67.3
     - -1.145
     - 93 tiles, all in the south band
     - 
     - 
     - 
   * - First full pass, centre-gap region with the array's gates
     - 568faed (RTL of 832e991)
     - global route, repaired
     - -0.143
     - -0.280
     - +0.023
     - 0
     - 
     - 
     - 
   * - First full pass
     - 568faed (RTL of 832e991)
     - sign-off, extracted
     - -0.501
     - -6.917
     - -0.075
     - 0
     - 0
     - 987,418
     - 46,682
   * - ECO stage probe after the first full pass
     - 568faed (RTL of 832e991)
     - sign-off --only, extracted
     - -1.418
     - -17.79
     - -0.099
     - 
     - 
     - 
     - 
   * - Development run, 800 um wire limit for repair
     - d81f43e before the limit was raised
     - global route, repaired
     - -0.370
     - -3.701
     - -0.188
     - 9 tiles, all in the south band
     - 
     - 
     - 
   * - Closure run, routed database
     - c41a29d (RTL of 832e991)
     - global route, repaired
     - -0.231
     - -2.207
     - -0.079
     - 10 tiles, all in the south band
     - 
     - 
     - 
   * - Closure run, routed database
     - c41a29d (RTL of 832e991)
     - sign-off, extracted
     - -0.753
     - -2.884
     - -0.116
     - 0
     - 0
     - 1,013,940
     - 47,120
   * - Closure run, ECO database
     - d83b9a2 (RTL of 832e991)
     - sign-off, extracted (run stopped in drc)
     - -0.137
     - -0.847
     - met
     - 0
     - not finished
     - 
     - 
   * - Release 1.0, final database
     - 058dec4 (RTL of 832e991)
     - global route, repaired
     - -0.615
     - -15.066
     - -0.152
     - 10 tiles, all in the south band
     - 
     - 
     - 
   * - Release 1.0, final database
     - 058dec4 (RTL of 832e991)
     - sign-off, extracted
     - +0.116
     - 0
     - +0.056
     - 0
     - 0
     - 1,023,808
     - 47,683
   * - Electrical ECO probe, first version (buffers after drivers)
     - 0780815 without the SRAM input rule, on the ECO database of 058dec4
     - electrical ECO, flow's extraction
     - -0.176
     - 
     - +0.029
     - 
     - 0
     - 
     - 
   * - Release 1.0 second run, final database
     - 9676aef (RTL of 832e991)
     - sign-off, extracted
     - +0.072
     - 0
     - +0.058
     - 0
     - 0
     - 1,024,595
     - 47,693
   * - Release 1.0 second run, IR ECO database
     - 9676aef (RTL of 832e991)
     - sign-off, extracted
     - +0.075
     - 0
     - +0.056
     - 0
     - 0
     - 1,024,601
     - 47,694
   * - Release 1.1 clock tree, committed trial d1d
     - 23e9fbb (RTL of 832e991)
     - clock tree, placement estimates
     - +0.064
     - 0
     - +0.039
     - 
     - 
     - 
     - 
   * - Release 1.1 run, final database
     - 3960fea (RTL of 832e991)
     - sign-off, extracted
     - +0.095
     - 0
     - +0.041
     - 0
     - 0
     - 967,576
     - 48,143
   * - Hold repair at global route only, 0.02 ns margin (trial)
     - the changes of 04a95f3, on the scan database of 25f6208
     - global route, global-route parasitics
     - -0.104
     - -0.477
     - -0.023
     - 7 tiles
     - 
     - 
     - 
   * - Release 1.1 second run, final database
     - 25f6208 (flow of 256843b)
     - sign-off, extracted
     - +0.097
     - 0
     - +0.042
     - 0
     - 0
     - 961,730
     - 47,058
   * - Release 1.1 third run, first ECO, final database
     - 04a95f3
     - sign-off, extracted
     - +0.039
     - 0
     - -0.040
     - 0
     - 0
     - 962,788
     - 
   * - Release 1.1 third run, final database
     - 77b1d70 (stages to detailed route at 04a95f3)
     - sign-off, extracted
     - +0.048
     - 0
     - +0.038
     - 0
     - 0
     - 962,051
     - 47,132

The records of the runs that decided something are the other files in this folder: the choice of ``LANES``, the scheduler loop, the first clock tree, the first routed probe, the first full pass and the ECO probe after it, the incremental ECO probes, the closure run, release 1.0, the electrical ECO and the IR ECO grid fix, the second release run, the release 1.1 clock tree trials, the release 1.0 router repeatability, the release 1.1 run, the clock arrivals on extracted wires, the release 1.1 second run, the hold repair on global-route wires, and the release 1.1 third run. The global route of the first clock tree was stopped during its hold repair, with setup still at -0.967 ns on the read path into ``u_rbank[7].u_bank.rd_data``.
