Incremental ECO probes on the first pass's routed database
==========================================================

The ECO stage was rewritten to repair the routed design on extracted wires and route again only the nets it touched (``flow/eco.tcl``, commit d81f43e). It was tried four times on the first full pass's routed database (flow of 568faed), with ``FLOW_THREADS=6 openroad -exit flow/eco.tcl`` outside make, and a control run routed the same database with no change. None of the tries gave a database fit for sign-off, so the final database stays the routed stage's (commit c41a29d, ``FINAL_FROM`` defaults to ``route``).

What each try did
-----------------

Every try extracted the routed wires, trimmed the clock leaves, ran ``repair_design``, setup and hold repair, legalized only the new and resized cells (the rest held ``LOCKED``), took up the wires of every net whose pins changed or whose cells moved or changed size, and routed with ``global_route -end_incremental`` and ``detailed_route``.

1. With extraction in the routing session, detailed routing stopped on its own wires at off-grid macro and port pins::

       [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1763.52, 937.02) end=(1764.48, 924.42), layer Metal2 on net pix_ready

   55 nets were named, at the template macros' top edge (y = 129.99 um), the spine macros' bottom edge (626.77 um) and the die edge.
2. With the wires of every net that has an extended end at a pin taken up as well (2,068 nets, the 55 among them), the first routing iteration reached 284,250 violations at 60%, and the try was stopped. ``extract_parasitics`` drops the router's patches from the wires it reads (the final stage already writes its outputs before extracting for that reason), so every patched wire of the design was broken.
3. With extraction moved to a child session on a copy of the database (``flow/extract.tcl``), the first iteration ended at 22,161 violations and the router converged to 138 by the tenth and to 44 after 30 iterations, in 2,693 s. All 44 are Metal5 shorts over the SRAMs ``u_tstore.u_tmem[1]`` (y = 80 to 120 um) and ``u_rbank[6]`` (y = 394 to 441 um). The antenna check then found 147 nets, and the try was stopped in its first antenna round.
4. Control: the same routed database, read back and routed again with no change, routed to 0 violations in about 10 minutes.

The repair of try 3 was large, because the first pass had long unbuffered nets: the leaf trim upsized 58 tree buffers and added 14, ``repair_design`` inserted 963 buffers on 703 long wires (an 800 um limit, since raised), setup repair resized 136 cells and hold repair added 64 buffers, so 1,370 nets were routed again. On the extracted wires, ``repair_design`` left 108 capacitance misses that it could not see change, since a net it buffers loses its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Try
     - Nets routed again
     - Router violations
     - Time in detailed routing
   * - 1, extraction in the session
     - 1,754
     - stopped by DRT-1010 in the first iteration
     - 
   * - 2, 1 plus every net with an extended end
     - 3,297
     - 284,250 at 60% of the first iteration, stopped
     - 15 minutes
   * - 3, extraction in a child session
     - 1,370
     - 44 Metal5 shorts after 30 iterations
     - 2,693 s
   * - control, no change
     - 0
     - 0
     - about 10 minutes

Cause and next step
-------------------

Extraction in the routing session was one cause and is fixed. The shorts of try 3 are not yet explained: the control run shows that the router reads the routed database back cleanly, so they come from the edits or from the guides that the incremental global route rewrote for nets whose wires were kept. The next probe should make a small edit (a few resized cells and hold buffers, as the closure run needs), compare each kept net's guides before and after ``-end_incremental``, and take up the wires of every net whose guides changed. The stage is not used for the final database until such a probe routes clean.
