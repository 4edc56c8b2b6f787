Clock tree buffers
==================

The first trees were built from LVT buffers (BUFx4, BUFx8, BUFx12) on M5
wires, under a 60 ps skew bound. Measured at the registers of each tree
without derates, at the slow corner, the core tree reached 331 ps of
insertion, near the specification's 350 ps. Larger buffers (BUFx16f, BUFx24
at the root) made it worse, 348 ps, and SLVT buffers of the first set made it
better. The flow now builds all four trees from SLVT buffers (commit
3e0410c); they are under 3,000 of about 70,000 cells.

==========  ====================  ====================
Tree        LVT insertion, skew   SLVT insertion, skew
==========  ====================  ====================
clk_core    295 to 331, 36 ps     301 to 326, 25 ps
clk_host    139 to 152, 13 ps     122 to 131, 8 ps
clk_mac     196 to 211, 15 ps     138 to 149, 11 ps
clk_ahb     124 to 127, 3 ps      106 to 112, 7 ps
==========  ====================  ====================

The LVT column comes from a trial of the tree alone on the placement of
6827d00, the SLVT column from the flow's own report after setup and hold
repair on 3e0410c, so the two differ in repair as well as in buffers. With
the SLVT trees, setup is met on every clock at the slow corner (clk_core
+18.3 ps) and hold on every clock after repair (+5.1 ps at worst). The trees
were not yet measured after routing, nor in the shift mode.

Trees delayed to arrive together
--------------------------------

In the shift mode one clock drives all four trees, so every path between a
short tree and the core tree needs hold cells (``runs/shift_hold.rst``). The
clock tree stage now adds SLVT buffers at the roots of the host, MAC and AHB
trees until each tree's mean insertion reaches the core tree's, less 10 ps::

  cts: clk_host delayed by 8 cells, mean insertion 140.3 to 312.0 ps against 307.4
  cts: clk_mac delayed by 7 cells, mean insertion 164.5 to 310.2 ps against 307.4
  cts: clk_ahb delayed by 10 cells, mean insertion 109.3 to 325.9 ps against 307.4

====================================  ==================  ==================
Figure                                Trees apart         Trees together
====================================  ==================  ==================
Insertion at the registers (ps)       103 to 317          290 to 318
Hold cells added for both modes       4,091               918
Hold cells after routing              14,379 (9.5%)       11,432 (7.6%)
Setup slack on extracted wires        +11.4 ps            +31.8 ps
====================================  ==================  ==================

Both columns were built from the same netlist, the first at 5bc0692 and the
second at 0aed402. The functional crossings are bounded with
``-ignore_clock_latency`` and the port budgets count from each tree's mean
arrival, so the later trees move neither. Port hold in the shift mode got
tighter with the longer host tree: 52 ``host_req_tdata`` outputs missed by up
to 8 ps on the global routes before the routing stage's repair met them.
