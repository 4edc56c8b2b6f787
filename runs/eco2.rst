Synchronizer ECO 2 and release 1.3
===================================

Release 1.3 is release 1.1's routed database with both stages of every
synchronizer swapped in place to ``SDFHx1_ASAP7_75t_SL`` and 27 hold cells
on the scan hops that the swap made too fast, timed at release 1.3's
constraints, whose crossing bounds are half the core period (specification,
Synchronizer ECO). ``make eco2`` makes it in ``build/eco2``, a database after
each step. The layout was made by the flow of commit 77bee49 with the
repair step's fix of commit 23104be (stages freed from dont_touch while hold
cells go onto their pins), and later commits leave it byte for byte as it is
(routed DEF sha256 5df5b633...). It starts from release 1.1's routed DEF
(sha256 3f251e60..., the DEF of ``eco1-whole-7``).

Starting figures
----------------

Run ``eco2-before`` (``make eco2-before``, ``flow/eco2_time.tcl`` on release
1.1's database with ``CORE_PERIOD_PS`` = 888.9) times both modes at SS, TT and
FF on wires extracted with the kit's rules. Release 1.1 meets setup and hold
at release 1.3's constraints in every scene. No crossing path comes within
10 ps of its new bound of 444.45 ps:

===========================  =============================
Clocks (func, SS)            Slack of the longest path, ps
===========================  =============================
``clk_core`` to ``clk_mac``  55.2
``clk_core`` to ``clk_host`` 140.4
``clk_mac`` to ``clk_core``  215.3
``clk_host`` to ``clk_core`` 231.5
``clk_ahb`` to ``clk_core``  253.5
``clk_core`` to ``clk_ahb``  263.4
===========================  =============================

So no crossing path needed mending, and no cell was sized for a bound. On the
paths into and out of the 196 stages the worst hold slack was 5.5 ps (shift,
FF), and 564 pins lay within 45 ps of hold in some scene, which set the goal
of cells added.

The swap
--------

``flow/eco2_swap.tcl`` finds the stages by name and stops unless it finds
196. Of them, 194 were ``SDFHx1_ASAP7_75t_R``, one ``SDFHx1_ASAP7_75t_L``
(bit 8 of ``u_host_rx.u_sync_to_core.stage2_q``), and one
``SDFHx3_ASAP7_75t_SL`` (``u_rst_core.stage2_q``), which stays. The step
swapped 195 flops, checked that each target master has the same size, and
marks all 196 dont_touch::

  eco2_swap: 196 synchronizer stages, 195 swapped to SLVT, 1 already SLVT: {u_rst_core.stage2_q$_DFF_P_}
  eco2_swap: against the release: cells added 0, removed 0, resized 195, moved 0; nets rerouted 0

Hold
----

Run ``eco2-time`` times the swapped database the same way. Setup is as
before, and hold now fails on scan hops only:

=========  ===================  =====================  ====================
Scene      Release 1.1, ps      After the swap, ps     After repair, ps
=========  ===================  =====================  ====================
func SS    21.2                 -5.3 (4 failing)       16.3
shift SS   21.2                 -5.3 (4 failing)       16.3
func TT    12.1                 -8.9 (7 failing)       10.8
shift TT   12.1                 -8.9 (7 failing)       10.8
func FF    5.1                  -10.7 (11 failing)     5.1
shift FF   5.1                  -10.7 (11 failing)     5.1
=========  ===================  =====================  ====================

Worst hold slack of each scene over the whole design, from the flow's own
timing (``eco2-before``, ``eco2-time`` and the fill step). The SI pin of a
scan flop keeps its hold check in the functional mode too, so both modes show
the same hops. No first-to-second-stage pair and no functional path out of a
stage came under the 5 ps margin, so no hold cell stands between two stages
and no resolution time is lost to one.

``flow/eco2_repair.tcl`` removed the fill, fixed every cell of release 1.1 in
place and put a hold cell on each of the 27 pins under 5 ps of hold, all of
them the SI pin of a chain successor of a swapped stage (7 of the successors
are stages themselves). The second round found no pin under the margin:

=====  ================  ===========  ========================
Round  Pins under 5 ps   Cells added  Nets routed again
=====  ================  ===========  ========================
1      27                27           54
2      0                 0            0
=====  ================  ===========  ========================

The cells are 26 ``HB1xp67_ASAP7_75t_R`` and one ``HB2xp67_ASAP7_75t_R``,
1.6 um2 together, named ``eco2_hold_scan*``. The layout targets
(``make eco2-targets``) count them by scene: 10 needed at SS, 11 at TT and 19
at FF in each mode, all on same-domain scan hops, which the targets script
files under functional paths. Only the new cells were legalized, and only the
nets whose pins changed were routed again. The fill step found 0 routing
violations and 0 nets with wiring faults.

============================  ==========  =========
Step                          Time, s     Database
============================  ==========  =========
swap                          2           ``swap``
timing (six scenes)           about 20    (reports)
repair and incremental route  26          ``repair``
fill, reports and GDS         about 36    ``fill``, ``finish``
============================  ==========  =========

Each step also spends about a minute reading the Liberty of three corners.

Goals
-----

=================  =====  ==============================
Goal               Most   ``eco2-whole-1``
=================  =====  ==============================
``cells_added``    564    27
``cells_removed``  0      0
``cells_moved``    0      0
``cells_resized``  195    195
``nets_rerouted``  1,700  55
=================  =====  ==============================

The figure names were read off the run ``eco2-q1`` (``-v``). The goals were
committed (77bee49) before the repair step first ran. Every goal is met. The
derivation in the specification allowed one hold cell on every pin within
45 ps, and the swap needed one in twenty of them.

The ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree,
placement and also the netlist against release 1.1's routed DEF.
``scripts/eco2_except`` writes its exceptions from the stages, the new cells
and the cells whose input a new cell now drives, and checks against the DEF's
components that each pattern names exactly its group. It stops on a stage
count other than 196 (seen with ``--count 195``). Without the netlist kept
(run ``eco2-q1``), the command counts neither a swap in place nor an added
cell as a change of the other items, and it fails every exception that
matches no change; with the netlist kept (``eco2-q2``) it reported the 20
successors whose SI pin now takes a hold cell, which the script then added
(``eco2-q3``: 8 of 8, 0 changes, 242 allowed).

Sign-off
--------

The whole run ``eco2-whole-1`` (``signoff run signoff/txp_eco2.toml -j 8
--record``, commit d243545, both modes, SS, TT and FF) took 34 minutes and
ended::

  PASS  frozen       8 of 8 items passed, 210 s
  PASS  slack        36 of 36 items passed, 253 s
  PASS  crossings    12 of 12 items passed, 282 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS txp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +49.5 ps (func, SS, the ECO 1 decoder path of release 1.1), hold
+2.9 ps (FF, the egress SRAM data pin of release 1.1), +16.8 ps at SS and
+10.5 ps at TT. Power 167.7 mW at TT, drop 2.64%, mutants 27 of 30 and 16 of
20, 69,648 placed cells. Its record wrote 16 figures to ``runs/signoff.csv``.

Failure rates
-------------

``make eco2-mtbf`` (run ``eco2-mtbf-1``, ``scripts/crossing_lead`` on the
layout, constraints and SPEF of ``eco2-whole-1``, with the SLVT fits of
``scripts/sync_tau`` run again in it, tau 10.410 ps and T0 2.052 ps at SS,
6.496 and 1.265 ps at TT) reads the bounds of 444.45 ps and judges every
domain against the specification's target of 3.2e11 s:

==================================  ==============  =============  ===============
Synchronizers into                  Release 1.1,    Release 1.3,   Release 1.3,
                                    SS, s           SS, s          TT, s
==================================  ==============  =============  ===============
``clk_core`` (seven)                3.9e5           7.3e21         6.5e42
``clk_host``                        5.1e8           1.2e29         1.2e53
``clk_ahb``                         1.9e29          8.1e70         2.7e119
``clk_mac``                         2.9e39          4.7e92         6.4e154
==================================  ==============  =============  ===============

Release 1.1's figures are those of ``crossings-mtbf-eco1-ss`` (RVT, tau
21.63 ps). The worst pair stays the host-down bit of
``u_host_rx.u_sync_to_core``: 676.7 ps of resolution time at SS (path 119.6
ps, setup 31.3 ps), against 623.7 ps with RVT flops, and 65 times tau in
place of 29. The smallest flag slack is 612.6 ps (``host_rx.core_to_host``)
and the smallest Gray slack 667.3 ps (``egress0.core_to_mac``), and no path
exceeds its bound. Given a target of 1e30 s the script fails
(``clk_core`` and ``clk_host`` under it).

Crossing bounds
---------------

``make eco2-crossing-bounds`` evaluates both modes' constraints with
``CORE_PERIOD_PS`` = 888.9 and prints each bound: the six crossings to or from
``clk_core`` at 444.45 ps, the reset ports at 888.9 ps in both modes, and the
four bounds that the core period does not set (2,000 ps): PASS, 8 of 8. On
the same files without the period, as release 1.1's configuration reads them,
the check at half the period fails 6 of 8 bounds, so release 1.1's
constraints stay as they were.

Own checks
----------

Run ``eco2-checks-1``, in the working copy on the layout of this record:

===============================  ============================================
Step                             Result
===============================  ============================================
``make eco2-equiv``              EQUIVALENT, the routed 1.3 netlist against
                                 the routed 1.1 netlist
``make eco2-scan-sim``           16 passed, 0 failed
``make eco2-xprop``              2 passed (3,064 output checks on the routed
                                 netlist, no unknown)
``make eco2-floorplan-check``    93 passed, 0 failed, with 1.3's abstract
``make eco2-targets``            35 met; SLVT 10.0% (6,911 of 68,947); hold
                                 buffers 2.00% at the worst scene (shift, FF),
                                 2.70% for all 4,013
``make eco2-view-checks``        ``compare_views`` PASS (72 arcs, none over
                                 3 ps); ``check_view_sdc`` PASS (7.8 ps of
                                 joint-input steps set apart)
``make eco2-crossing-bounds``    PASS, 8 of 8
``make eco2-mtbf``               PASS at SS and TT, every domain over the
                                 target
===============================  ============================================

From a clean checkout
---------------------

Run ``eco2-clean-1``: ``make signoff`` in a fresh clone of commit 7a98f6c
beside the specification's lock, with an empty build folder, uninterrupted
(1 hour 51 minutes on 15 cores, exit 0). It rebuilt release 1.3's routed DEF
byte for byte (sha256 5df5b633...) from release 1.1's, itself rebuilt byte
for byte, and ran ``signoff run signoff/txp_eco2.toml -j 7 --release``
beside the grade's run::

    SIGNOFF PASS txp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with lock 2 of 2, frozen 8 of 8, goals 8 of 8 and record 18 of 18. Every own
check of the table above gave the same verdict there, and ``make eco2-mtbf``
the same figures (7.328e21 s into ``clk_core`` at SS, 1.157e29 s into
``clk_host``). An earlier clean run at commit f3a5467 was cut off by a
machine shutdown during its own checks and is not counted.

Not checked
-----------

* The crossing bounds of 444.45 ps are met with 55.2 ps to spare on
  ``clk_core`` to ``clk_mac``; no trial of a layout at the bounds' limits
  was made.
* The MTBF rests on tau and T0 from transistor-level simulation of the kit's
  cell, not on a characterised library, and on the writers' full clock rate
  as the data rate.
* The flow's timing and the sign-off's read hold at FF 2.2 ps apart on the
  egress SRAM pin (5.1 against 2.9 ps), as on release 1.1. The hold cells
  were chosen on the flow's timing, which met every stage path by 5 ps.
* The comparison of release 1.3's timing models with release 1.1's (doc,
  integration notes) was made by a script outside the project, not kept.
