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
  target, 18 ps of margin. A layout before the last one read 290 ps;
  the difference comes from the tree builder's result on a slightly
  different placement and was not traced further.
