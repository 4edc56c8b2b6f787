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
