Hold in the shift mode
======================

The clock tree stage repairs setup and hold in the functional mode only, at
the slow and the fast corner. The shift mode drives all four trees from
``clk_scan``, and each tree is balanced only within itself: the core tree
reaches its registers after about 300 ps, the AHB tree after about 105 ps. A
timing of the clock tree's database in the shift mode showed what the
functional repair never sees::

  min_delay/hold group clk_scan   (shift, fast corner)
  u_regs.u_sync_to_core.stage1_q$_DFF_P_/D   228.02  103.47 -124.55 (VIOLATED)
  u_regs.access_wdata_q[8]$_DFFE_PP_/D       219.03  101.28 -117.74 (VIOLATED)

and -163.9 ps at the slow corner, with a total of -41.7 ns at the fast one.
These are paths from the AHB and host trees into core registers, and scan
hops between trees.

A stage of its own (``flow/hold.tcl``) now reads both modes and defines four
scenes, each mode at each corner, and repairs hold in all of them; routing
repairs on its global routes with the same scenes.

==========================  ======================  ======================
Figure                      After the clock tree    After both-mode hold
==========================  ======================  ======================
Worst hold, shift, fast     -124.6 ps               met
Worst hold, shift, slow     -163.9 ps               met
Hold cells                  5,922                   10,013
Hold cell area              494 um2 (4.1%)          858 um2 (6.9%)
==========================  ======================  ======================

The percentages are of the standard-cell area, against the specification's
10%. After routing every scene still meets setup and hold on global-route
estimates; extracted parasitics were not timed here, and the typical corner
was not repaired.
