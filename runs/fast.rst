Fast grade and release 1.2
==========================

Release 1.2 is release 1.1's source laid out afresh with ``clk_core`` at
0.750 ns (``make fast``), on release 1.1's outline and pins. This record
gives the starting gap on release 1.1's layout, the grade's layouts and
sign-off runs, the changes by class with their figures, and what was not
checked. The testbench patch has a record of its own (Testbench of the fast
grade), and so have the crossing margins (Crossings of the fast grade).

Starting gap
------------

Run ``fast-on-11`` timed release 1.1's routed layout (DEF sha256
3f251e60...) with a scratch sign-off configuration: the grade's limits and
design description, both modes at ``CORE_PERIOD_PS`` = 750, and only the
timing, power and ir groups. The constraints were then at an earlier form
whose crossing bound was half the period, which moves no core path. The
exceptions check of that run read the constraints while they were being
edited and is not counted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``eco1-whole-7``)
     - 1.1 at the grade's constraints (``fast-on-11``)
   * - setup, func at SS
     - +49.5 ps
     - -84.9 ps
   * - setup, func at TT and FF
     - +299.6 and +368.3 ps
     - +119.0 and +188.6 ps
   * - hold, worst
     - +2.9 ps
     - +2.9 ps
   * - power at TT
     - 167.7 mW
     - 193.2 mW
   * - drop, VSS and VDD
     - 2.64% and 2.50%
     - 3.07% and 2.84%

``scripts/timing_gap.tcl`` then listed every failing endpoint at SS on the
same layout and parasitics, with the grade's final constraints (run
``fast-gap``), and ``scripts/timing_gap_units`` grouped them:

::

  timing_gap_units: 208 endpoints, worst -84.9 ps, total -7029.0 ps
  unit                             path kind          clock      ends  worst ps  total ps
  u_decode                         select tree        clk_core    163     -84.9   -6566.4
  clock gate enable                select tree        clk_core      9     -23.1    -112.7
  u_builder.g_port[*].u_staging    carry chain        clk_core     13     -20.3     -94.9
  u_fetch                          carry chain        clk_core      9     -20.0     -82.3
  u_fetch                          select tree        clk_core      6     -18.3     -68.4
  u_regs                           select tree        clk_core      3     -20.8     -49.1
  u_decode                         carry chain        clk_core      1     -42.9     -42.9
  g_port[*].u_egress               carry chain        clk_core      2      -4.0      -5.7
  u_builder.g_port[*].u_staging    select tree        clk_core      1      -5.6      -5.6
  clock gate enable                carry chain        clk_core      1      -1.0      -1.0

No SRAM read path and no crossing path fails. The worst path runs from
``u_decode.mode[1]`` to ``u_decode.beat_user[13]``, through the select tree
that ECO 1 added between the held completion entry and the incoming beat.
It was laid into release 1.0's placement by the ECO, so a fresh layout at
the grade's period can shorten it, and no path called for an RTL change.

First layout
------------

``make fast`` took the grade from synthesis to GDS in about 4 minutes on 8
threads, with release 1.1's grid. Synthesis at 750 ps gave 58,121 cells,
17,600 of them registers, and estimated the clock 15 ps short. Placement met
setup on ideal clocks (``wns max 0.00`` after repair), so no placement-stage
work was needed. The sign-off run ``fast-p1`` (timing, layout and frozen
groups, commit f563615 with the flow's working copy) passed every check but
one::

  PASS  slack        36 of 36 items passed
  PASS  frozen       4 of 4 items passed
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 3.0651 % (at most 3), 21.5 mV at clkbuf_leaf_410_clk_core (154.656, 191.7)

Setup was +25.2 ps at SS and hold +2.4 ps at FF, at 193.5 mW. The fresh
placement shortened the ECO 1 decoder path, which had been laid into
release 1.0's placement, and no path needed an RTL change.

Changes by class
----------------

Power grid. The drop of ``fast-p1`` lay at the west macro column (host
crossing register files and the descriptor group, whose VSS bumps stand
12 to 20 um east of them), at the east egress column for VDD, and under the
kept M7 bands, where no M7 strap comes down and the current runs sideways on
M6. Two trial grids were laid out in scratch folders (at 3 and 4 threads, so
their layouts are not the grade's) and judged by the command's power and ir
checks:

====================================  =========  =========  =========
Grid                                  VSS drop   VDD drop   Power, TT
====================================  =========  =========  =========
release 1.1's (``fast-p1``)           3.07%      2.84%      193.5 mW
M7 at 5.4 um a net                    2.75%      2.28%      194.2 mW
M7 at 5.4 um, M6 at 0.416 um          2.41%      2.15%      193.4 mW
====================================  =========  =========  =========

The grade takes both changes (``flow/grade_fast.tcl``). Both trial layouts
routed with no violation. The layout of the first whole run (``fast-whole-1``)
dropped 2.41% on VSS.


Crossing bounds. The first bound of three quarters of the period (562.5 ps)
left the flag's lead and the Gray spread about 38 ps at the limits once the
capturing tree's skew is counted as well as the launching tree's. The bound
is now half the period, 375 ps (``fast-whole-2`` onward). On the grade's
layout the tightest crossing path, the egress control bits into the MAC
domain, arrives at 268 ps against it in the flow's timer.

Synchronizers. The synchronizer flop that the releases use, SDFHx1 in RVT,
resolves metastability with a time constant of about 21.5 ps at SS
(``scripts/sync_tau``), which at 1.333 GHz put the MTBF of the
synchronizers into the core domain at minutes (Crossings of the fast grade).
The grade swaps its 196 synchronizer flops to SLVT at placement and keeps
repair off them. The first such layout (``fast-whole-2``) failed the
electrical check's port buffers: the swap came before the port buffering,
which then left the four reset ports, whose first loads are synchronizers,
without a buffer. The swap now follows it (commit 452650f), and the timing
run ``fast-p3`` on that layout passed electrical (13 of 13), slack
(36 of 36) and frozen (5 of 5).

Setup and hold. No class of path needed work past the grade's synthesis and
the release's repair. The 208 endpoints that fail on release 1.1's layout all
met once the grade was synthesized and placed at 750 ps, and the worst
setup at SS stayed between +47 and +50 ps in every whole run. Hold was
repaired as in release 1.0, once before routing, on extracted wires and by
the trim.

Hold buffers by mode, corner and cause
--------------------------------------

``scripts/targets`` on the grade's layout counts hold buffers as in release
1.0 (run record Hold buffers by corner and cause). Final layout (DEF sha256
bee5dbd9..., commit 4f9593b, run ``fast-checks-3``), standard-cell area
12,214.1 um2:

======  ======  =====  =================  ==========  ================  ======  =====
Mode    Corner  Cells  Shift domain hops  Macro pins  Functional paths  Total   Share
======  ======  =====  =================  ==========  ================  ======  =====
func    SS        732  0.0                0.0         62.8              62.8    0.51%
func    TT        791  0.0                2.1         65.6              67.7    0.55%
func    FF      2,396  0.0                10.2        193.7             203.9   1.67%
shift   SS        743  0.0                0.0         63.9              63.9    0.52%
shift   TT        825  0.0                2.1         68.5              70.7    0.58%
shift   FF      2,529  0.0                10.2        205.8             216.0   1.77%
all             3,323  0.0                15.6        260.9             276.5   2.26%
======  ======  =====  =================  ==========  ================  ======  =====

Areas are in um2. Of the functional-path buffers, 1,069 (82.7 um2) feed a
scan input from its own domain and 133 (12.0 um2) a register of another
domain than the launching one. 793 buffers (60.4 um2) are needed by no
scene, because the trim keeps a buffer while any scene's slack would fall
under 7 ps without it. The limit is 10% in every mode at every corner.
Release 1.1 held 3,986 buffers, 2.69% of its cell area, 1.98% at its worst
scene (shift, FF).

Time by stage
-------------

From the checkpoints' times in ``build/fast`` on 8 threads (``make fast``
after a change of the grade's settings, commit 3503e70):

=============  ======
Stage          Time
=============  ======
synthesis      about 1 minute
floorplan      2 s
power grid     1 s
scan           under 1 s
global place   11 s
stitch         1 s
placement      6 s
clock trees    25 s
hold           15 s
route          43 s
trim           63 s
GDS            8 s
=============  ======

A whole sign-off run of the grade took 34 minutes on 8 cores
(``fast-whole-1``).

Sign-off
--------

======================  ========  ==========================================
Run                     Commit    Result
======================  ========  ==========================================
``fast-p1``             f563615   timing, layout and frozen groups of the
                                  first layout: ir failed (VSS 3.07%), the
                                  rest passed
``fast-whole-1``        3503e70   SIGNOFF PASS, 29 passed, with crossing
                                  bounds at three quarters of the period and
                                  RVT synchronizers; 34 minutes
``fast-whole-2``        6e5999b   SIGNOFF FAIL on electrical alone (port
                                  buffers of the reset ports); 28 passed
``fast-p3``             452650f   electrical, slack, corners, parasitics and
                                  frozen passed on the final layout; stopped
                                  by hand after them
``fast-whole-3``        8d93b2f   SIGNOFF PASS, 29 passed, with ``--record``; 36 minutes
``fast-clean-1``        4f9593b   ``make signoff`` from a clean checkout:
                                  1.0 and 1.1 SIGNOFF PASS at the release bars; the grade's step stopped with SIGNOFF ERROR, because the recipe asked for ``--release --record``; ``eco1-equiv-rtl`` INCONCLUSIVE; every other own check passed on all three layouts
======================  ========  ==========================================

``fast-whole-3`` ran on the final layout (DEF sha256 bee5dbd9..., which
``fast-clean-1`` rebuilt byte for byte) and ended::

  SIGNOFF PASS txp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +51.1 ps at SS, hold +2.5 ps at FF, 70,082 placed cells, 12,244.8 um2
of cells, the frozen drop-in table 5 of 5. Mutants: 26 of 30 and 16 of 20,
survivors 5, 6, 8, 11, 91, 98, 107 and 109, each answered afresh at
0.750 ns (specification, Verification; mutant 5 by ``make fast-probe``).
The grade's step of ``make signoff`` was started again by hand in the same
clean checkout after the recipe fix (``fast-clean-2``, commit 4d6312e) and
ended SIGNOFF PASS txp_fast, 30 passed, with lock, frozen and record passing.

Power and drop
--------------

At TT on the workload run the grade draws 194.3 mW (``fast-whole-3``), of
which the sign-off command puts about 165 mW in the macros; release 1.1
drew 167.7 mW. The drop on the grade's grid is 2.48% on VSS and 2.15% on
VDD, against 3.07% and 2.84% that release 1.1's grid gave at the grade's
power. M6 carries 165,187 um of signal wire and M7 32,156 um (1.1: 170,009
and 35,043), so the wider and denser straps took no routing that the
router missed.

What was not checked
--------------------

- The trial grids were laid out at 3 and 4 threads, so their layouts are not
  those that ``make fast`` makes; only their drop figures were used.
- The SRAMs have typical views only, so every figure that touches them is an
  estimate. The grade's worst macro read path at SS has +111.7 ps and its
  worst macro input setup +77.7 ps in the model (an own timing query on
  ``fast-whole-1``'s parasitics), against an SS macro that may be 57 to
  80 ps slower than the derated typical view.
- The segment pipeline model was not run again at the grade's 3.42 core
  cycles a MAC word; it ran at 2.875.
- The locked testbench's ``bulk`` host round trip stays 40 to 50 ns, 53 to 67
  core cycles at 0.750 ns, and its ``reset_core`` bound on
  ``host_rx_tready`` is about 34 ns looser than the interface description's;
  the period patch changes neither.
- The metastability time constants come from transistor-level simulation of
  the kit's cells, not from a characterised library or silicon.
- The insertion delay of the grade's trees reads 330.3 ps at SS for
  ``clk_core`` and at most 331.9 ps in any domain, against the 350 ps
  target, 18 ps of margin. A layout before the last one read 290 ps. The
  rise lies in the trunk above the tree's first branch, which the tree
  builder chose differently on the two placements (Clock insertion of two
  layouts). A later change of the placement can move the insertion by a
  similar amount either way.

Clock insertion of two layouts
------------------------------

The grade's insertion at SS rose from 290.0 ps on the layout of commit
6e5999b to 330.3 ps on the final layout. The earlier figure is the layout
targets' reading of the layout that ``fast-whole-2`` signed off, in the own
checks run on it in the working copy, whose log stays in the build folder.
The run table does not name that reading, and the history of this record,
the run table and the README gives no commit for it. It was matched by
rebuilding that layout and measuring it again. The final layout is made by the flow of
commit 452650f, which is unchanged from 4f9593b on.

================  ==========================================================
Run               What was run
================  ==========================================================
fast-insertion-1  ``make fast`` of commit 6e5999b in a scratch worktree with
                  its own build folder and release 1.1's routed DEF as the
                  outline, at 4 threads, in 5.5 minutes
fast-insertion-2  ``scripts/targets`` on that layout and, in a folder of its
                  own, on the final layout in ``build/fast``
fast-insertion-3  ``scripts/clock_paths.tcl`` on the clock tree and trimmed
                  databases of both layouts in the flow's place-and-route
                  tool, and on both routed DEFs in stock OpenROAD
fast-insertion-4  the flow's tree command alone on the two placements, with
                  the flow's settings, without its timing-driven choices, at
                  core periods of 0.8889 and 0.700 ns, with one clock gate
                  moved a site, and with the reset ports out of timing
================  ==========================================================

The stage scripts set their own thread count of 8, so ``THREADS=4`` on the
make command line caps only synthesis. For ``fast-insertion-1`` every layout
session was capped at 4 threads by an init script outside the repository.
The rebuild printed the same stage lines as the 8-thread make of that
commit, its checkpoints from synthesis through the stitch are byte for byte
those of the final layout, and the layout targets read the same figures as
on the original, so the thread count changed nothing.

======================  ======================  ======================
Figure                  Layout of 6e5999b       Final layout
======================  ======================  ======================
routed DEF sha256       2cd430c4...             bee5dbd9...
clk_core insertion      290.0 ps                330.3 ps
clk_core mean arrival   275.8 ps                319.6 ps
clk_core skew           31.5 ps                 25.5 ps
clk_host insertion      284.1 ps                331.9 ps
clk_mac insertion       266.0 ps                312.1 ps
clk_ahb insertion       262.0 ps                324.3 ps
root delay cells        8, 6 and 8              10, 8 and 11
clock buffers           1,935                   1,923
BUFx16f, BUFx12         141, 1,467              153, 1,464
BUFx8, BUFx4            178, 149                293, 13
clock gates             2,525                   2,525
levels to a register    6 to 8                  7 to 9
first branch            root, 4 ways            second cell, 2 ways
first branch output     64.7 ps                 101.5 ps
path below it           225.3 ps                228.8 ps
======================  ======================  ======================

Arrivals are at SS on extracted wires of the trimmed layout, without
derates, as the layout targets measure them (``fast-insertion-2`` and
``fast-insertion-3``). The cell counts are those of the clock tree stage,
which routing and the trim leave as they are. Every tree cell is SLVT. The
root delay cells are those of ``clk_host``, ``clk_mac`` and ``clk_ahb``,
which the clock tree stage adds until each tree arrives with the core tree.

The latest register of ``clk_core`` lies on these paths. Places are in um,
delays in ps. A cell's delay runs from its clock input to its output, and
the wire's delay from that output to the next input.

Layout of 6e5999b, latest register ``g_port[2].u_payload.hold_data[214]``:

=====  ============================  =======  ============  ======  ====  ====  =======
Level  Cell                          Master   Place         Fanout  Cell  Wire  Arrival
=====  ============================  =======  ============  ======  ====  ====  =======
0      port ``clk_core``                      153.9, 0.0    1       0.0   34.5  0.0
1      ``clkbuf_0_clk_core``         BUFx16f  146.4, 80.9   4       30.1  19.1  64.7
2      ``clkbuf_2_2_0_clk_core``     BUFx8    197.0, 123.3  1       33.6  2.6   117.4
3      ``clkbuf_3_4_0_clk_core``     BUFx4    193.9, 162.4  1       24.3  0.1   144.2
4      ``clkbuf_5_6__f_clk_core``    BUFx12   194.6, 162.1  5       27.2  4.1   171.5
5      ``clkbuf_leaf_118_clk_core``  BUFx12   193.8, 171.9  9       33.2  1.3   208.8
6      ``clkbuf_leaf_457_clk_core``  BUFx12   194.8, 175.1  10      33.3  3.3   243.5
7      ``clockgate$_1074``           ICGx1    195.7, 182.4  1       18.1  0.1   264.9
8      ``clkbuf_0__021010_``         BUFx12   195.6, 182.9  6       23.4  1.6   288.4
=====  ============================  =======  ============  ======  ====  ====  =======

Final layout, latest register ``u_builder.g_port[3].u_context.plan_bytes[4]``:

=====  ============================  =======  ============  ======  ====  ====  =======
Level  Cell                          Master   Place         Fanout  Cell  Wire  Arrival
=====  ============================  =======  ============  ======  ====  ====  =======
0      port ``clk_core``                      153.9, 0.0    1       0.0   12.1  0.0
1      ``clkbuf_0_clk_core``         BUFx16f  183.2, 2.3    1       22.1  28.4  34.1
2      ``clkbuf_1_0_0_clk_core``     BUFx12   148.0, 124.6  2       39.0  17.1  101.5
3      ``clkbuf_2_1_0_clk_core``     BUFx16f  225.9, 106.0  3       30.8  15.7  149.4
4      ``clkbuf_3_2__f_clk_core``    BUFx16f  169.8, 70.6   6       30.0  4.9   195.1
5      ``clkbuf_leaf_8_clk_core``    BUFx16f  163.0, 74.1   11      28.7  11.9  228.7
6      ``clkbuf_5_19__f_clk_core``   BUFx16f  152.3, 40.4   6       25.8  1.2   266.5
7      ``clkbuf_leaf_270_clk_core``  BUFx8    154.0, 51.4   7       31.2  2.8   298.9
8      ``clockgate$_1306``           ICGx1    154.8, 59.0   6       28.3  0.4   329.9
=====  ============================  =======  ============  ======  ====  ====  =======

The cells add up to 223.2 ps and the wires to 66.8 ps on the earlier path,
against 235.9 ps and 94.4 ps on the final one. At the clock tree stage, on
the tree stage's wire estimate, the same measure reads 292.1 and 334.0 ps.
Stock OpenROAD, reading the routed DEFs, reads 288.2 and 332.0 ps, with the
first branch output at 63.0 and 101.4 ps.

Cause
~~~~~

The rise lies in the trunk of the ``clk_core`` tree, above its first branch
point. On the earlier layout the BUFx16f root stands near the middle of the
core, 88 um from the port on the south edge, and is itself the first branch,
four ways. On the final layout the root stands at the port and drives one
wire across 158 um to a lone BUFx12 at (148.0, 124.6) um, which is the first
branch, two ways. That adds one level to the tree, and the lone BUFx12 takes
39.0 ps, against 30.1 ps for the earlier root, because it is driven through
the long wire. The first branch output arrives 36.8 ps later. Below it the
latest path is only 3.5 ps longer. After a two-way split the branches run
further (the first three nets below the branch span 190, 125 and 94 um,
against 42, 1 and 94 um), so the wires below it take about 22 ps more and
the cells about 18 ps less. Every register sits below the trunk, so the mean
arrival rose by 43.8 ps, more than the latest. The other trees follow the
core tree through their root delay cells. No macro clock pin and no
synchronizer flop lies on either path, and the final path's buffers are no
smaller than the earlier path's.

The placement change reached the tree only through the netlist and placement
that the repairs left. Both layouts share every checkpoint from synthesis
through the stitch byte for byte. Commit 452650f moves the synchronizer swap
behind the port buffering, which then buffers the four reset ports (388
input buffers against 384). The slew repair after it counts the same, but
the setup repair on ideal clocks takes other decisions (it inserts 895
buffers and removes 919, against 837 and 854). After legalization, 38,666 of
the 74,393 cells common to both placements sit elsewhere, 2,298 of them by
more than 10 um. Registers and clock gates moved by 14.2 um at most, and the
196 synchronizer flops, SLVT in both, by 1.8 um at most. The centroid of the
5,606 clock pins on the port's net before the tree is (144.1, 72.4) um in
both placements.

The tree builder's first branch is a discrete choice over the whole
placement. Run alone on each placement (``fast-insertion-4``, the builder's
own estimate right after the tree), it gave these first branches and latest
registers:

==========  ======================  =================================  ===========
Placement   Builder settings        First branch, place in um          Latest
==========  ======================  =================================  ===========
6e5999b     the flow's              root, (146.4, 80.9), 4 ways        292.1 ps
6e5999b     no timing-driven        BUFx12, (151.8, 100.6), 4 ways     290.5 ps
            choices
6e5999b     period 0.8889 ns        root, (161.1, 82.5), 2 ways        301.9 ps
6e5999b     period 0.700 ns         BUFx12, (169.9, 104.9), 4 ways     323.6 ps
final       the flow's              BUFx12, (148.0, 124.6), 2 ways     334.0 ps
final       no timing-driven        BUFx12, (148.0, 124.6), 2 ways     333.9 ps
            choices
final       period 0.8889 ns        BUFx4, (126.8, 92.2), 2 ways       329.0 ps
final       period 0.700 ns         BUFx8, (163.0, 106.0), 2 ways      329.4 ps
==========  ======================  =================================  ===========

Where the first branch is not the root, the root stands at the port. The
final placement gave a two-way first branch and 329.0 to 334.0 ps in every
run. The earlier placement gave 290.5 to 323.6 ps, so the earlier layout's
290 ps sat at the low end of what its placement gives. Moving one clock gate
by a site (three gates on each placement) and taking the reset ports out of
timing changed neither tree. Which part of the
placement tips the builder toward the two-way branch was not found. The
builder moved the latest register by 33 ps on one placement under other
constraints, so a later change that moves the placement can move the
insertion by a similar amount either way, against 18 ps of margin.

Report lines of ``fast-insertion-3`` (routed, SS) and of the clock tree
stage's own measure, the earlier layout first:

::

  registers  16417  mean 275.8 ps  latest 290.0 ps
  branch     clkbuf_0_clk_core      64.7 ps at its output   225.3 ps below it
  registers  16417  mean 319.6 ps  latest 330.3 ps
  branch     clkbuf_1_0_0_clk_core  101.5 ps at its output  228.8 ps below it

  cts: clk_core 16435 registers, insertion 266.1 to 292.1 ps, skew 25.9 ps
  cts: clk_core 16435 registers, insertion 312.8 to 334.0 ps, skew 21.2 ps

To trace a layout yourself, run the script from the repository root with the
flow's place-and-route command (``PNR`` of the tools folder), for example::

  CORE_PERIOD_PS=750 FLOW_GRADE=fast PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    DATABASE=build/fast/trim/txp.odb STAGE=routed CTS_LOG=build/fast/cts/cts.log \
    REPORT=build/fast/clock_paths.txt $PNR scripts/clock_paths.tcl

``STAGE=placed`` takes the clock tree stage's wire estimate, for
``build/fast/cts/txp.odb``. ``CLOCK`` names another port than ``clk_core``.
A DEF works in stock OpenROAD, which cannot read the flow's databases. The
script stops with an error on a missing input, a log without the tree
builder's summary of the clock or the flow's measure of it, a port without a
net, a tree without registers, or a path that does not reach the port. It
was seen to fail on a missing database, on the placement log given as the
tree log, on a tree log cut by one line, on one without the flow's measure,
on ``CLOCK=clk_nope`` (stopped at the log) and on ``STAGE=trimmed``. The
checks of the port, the tree and the path were not driven to fail.

Not checked here:

- The builder's inner choice was not traced, only its results on the two
  placements and the variants above. The trials read the builder's estimate
  before repair and routing, not the trimmed layout.
- Paths were traced at SS only, and only for ``clk_core``. The other three
  trees and the macro clock pins (262.4 to 286.5 ps on the earlier layout,
  307.1 to 321.9 ps on the final one) were read from the layout targets.
- The earlier layout's own DEF was never recorded, so the rebuild is matched
  to it by its stage lines and figures, not by its DEF.
- No change to the grade's flow was tried, such as placing the tree's root or
  bounding its trunk. The grade's layout and figures stand as signed off.
