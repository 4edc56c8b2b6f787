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

Shallower trees
---------------

On the ``grid-5.4`` layout the core tree had 9 levels and 2,745 buffers and
reached its registers at 329 ps at SS after routing. The host, MAC and AHB
trees were delayed at their roots by 10, 8 and 10 SLVT BUFx4 cells to arrive
with it, and the host tree ended 13 ps under the specification's 350 ps.

The core tree's depth comes from its clock gates. Synthesis infers one gate
for each enable, and 2,559 ``ICGx1_ASAP7_75t_R`` gates each clock 3 to 7
flops (13,487 of the 16,168 core registers). The gates and the 2,700 free
flops are the sinks of the tree above them. The tree builder's fanout table
showed 2,400 nets of 4 to 6 loads, which are the gated nets, and the path
report showed a BUFx12 behind many gates::

  26.29  159.36 ^ clockgate$_497/GCLK (ICGx1_ASAP7_75t_R)
  20.64  180.00 ^ clkbuf_0__020166_/Y (BUFx12_ASAP7_75t_SL)

The RVT x1 gate does not meet the builder's slew aim with its flops and wire,
so the builder puts a buffer after it, one level and about 1,100 buffers in
all. Above the gates the builder's default clusters and a BUFx12 at most set
the remaining levels.

Trials of the tree alone on the ``grid-5.4`` placement, at SS on placement
estimates, with the builder's own report (``CTS-0018``, ``CTS-0017``,
``CTS-0901``):

=========================================  =======  ======  ===============
Core tree                                  Buffers  Levels  Insertion, ps
=========================================  =======  ======  ===============
as built (BUFx4, x8, x12, BUFx12 root)     2,745    9       312 to 336
clusters of 20 in 40 um under BUFx12       2,734    8       275 to 297
clusters of 32 in 60 um under BUFx12       2,635    8       293 to 319
clusters of 16 in 30 um, BUFx16f added     2,778    8       265 to 299
as above, gates swapped to SLVT            1,603    8       259 to 283
clusters of 20, gates SLVT, BUFx16f        1,484    7       263 to 285
as above, buffers at most 100 um apart     1,502    10      296 to 319
=========================================  =======  ======  ===============

Swapping the gates to the SLVT gate of the same size removed the buffers
behind them in every trial. Larger clusters did not help by themselves
(clusters of 32 came out later than clusters of 20), and a bound on the
distance between buffers added levels. Trials that differ only slightly move
the insertion by up to 15 ps, so the table ranks the settings only coarsely.
The trunk's layers (M4 to M7) and its non-default rule were not changed.

The flow now swaps the gates to SLVT (commit 5ef2bca, at the clock tree
stage; since commit e065575 at the placement stage, ahead of the scan enable
tree, run record Scan enable slew) and builds the trees with clusters of 16
within 30 um under BUFx12, with BUFx16f in the list and at the root. The
delay loop at the roots stops at the cell that lands nearest the target,
rather than at the first one past it::

  cts: clk_host delayed by 7 cells, mean insertion 114.4 to 264.0 ps against 264.8
  cts: clk_mac delayed by 5 cells, mean insertion 153.8 to 254.5 ps against 264.8
  cts: clk_ahb delayed by 8 cells, mean insertion 100.0 to 268.7 ps against 264.8

A root chain of fewer, slower cells was not tried. The chains use the trees'
own SLVT buffer so that they track the core tree from SS to FF, which keeps
the trees together in the shift mode at the hold corner.

The table gives each tree as built (levels and buffers from the clock tree
stage, root cells from its delay loop) and after routing (insertion and skew
at the registers from ``scripts/targets`` on the routed database of the last
stage, without derates). The before column is the ``grid-5.4`` layout (flow
at ea7b005), the after column the ``trees-hold`` layout (flow at 134e8b6),
both from the same netlist.

========  ====================  ==================  ==================  ==================
Tree      Figure                Before              After               Change
========  ====================  ==================  ==================  ==================
clk_core  levels, buffers       9, 2,745            7, 1,485            -2, -1,260
clk_core  insertion, skew SS    328.8, 26.8 ps      266.0, 26.9 ps      -62.8 ps
clk_core  insertion, skew FF    214.6, 29.8 ps      173.9, 21.6 ps      -40.7 ps
clk_host  levels, buffers       4, 70 + 10 root     4, 69 + 7 root      -4 cells
clk_host  insertion, skew SS    336.7, 10.0 ps      259.1, 11.6 ps      -77.6 ps
clk_host  insertion, skew FF    213.8, 11.1 ps      166.6, 9.4 ps       -47.2 ps
clk_mac   levels, buffers       5, 127 + 8 root     4, 43 + 5 root      -87 cells
clk_mac   insertion, skew SS    316.2, 7.1 ps       237.9, 13.0 ps      -78.3 ps
clk_mac   insertion, skew FF    202.2, 7.0 ps       156.6, 12.2 ps      -45.6 ps
clk_ahb   levels, buffers       4, 25 + 10 root     4, 13 + 8 root      -14 cells
clk_ahb   insertion, skew SS    323.6, 4.0 ps       257.0, 5.8 ps       -66.6 ps
clk_ahb   insertion, skew FF    203.5, 3.2 ps       163.9, 6.0 ps       -39.6 ps
========  ====================  ==================  ==================  ==================

Every domain now stands at least 81 ps under the 350 ps insertion limit at SS,
and skew stays under 27 ps against 80 ps. The MAC tree arrives 20 to 30 ps
ahead of the others, because a sixth root cell would have overshot the
target by more than half a step. The setup slack of the core clock on the
flow's extracted timing moved from +103.0 to +100.1 ps. On the first layout
with the new trees (``trees-hold-1``) it stood at +65.0 ps: the worst path ran
from a gated flop, whose clock passed the SLVT gate at 288 ps, to a free flop
clocked at 240 ps, so the builder's balance of gated against free branches
cost that path about 48 ps of skew against the tree's 31 ps overall. The
placement of the final layout differs from that one by the second slew
repair, and its worst path no longer has that pair. Functional hold margins
and the hold buffers are in the run record Hold buffers by corner and cause.
SLVT cells rose from 7.5% to 9.8% of the cells, against 35%, with the gates
counted.
