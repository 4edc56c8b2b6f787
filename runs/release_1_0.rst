Release 1.0
===========

Release 1.0 is the code and flow of commit 55610db. The repository holds no
tags, so releases are named by commit; the documents of release 1.0 are
those of commit dbc742a, whose code and flow equal 55610db's. Its layout is
``trees-hold``.

Release run
-----------

``make signoff`` ran once from a clean checkout of commit 55610db, with an
empty build folder (folder ``clean3``), in 53 minutes. It synthesized
the RTL and laid out the block again, and its synthesized netlist, routed DEF
and trimmed DEF and netlist were identical, byte for byte, to those of the
whole run ``signoff-whole-3``. The merged GDS had the same size and differed in
1,764 of its 108,215,938 bytes. The first differences lie in the library's
time stamp, and the others were not decoded. The sign-off command ran at the release bars
(``signoff run signoff/txp.toml --release``) and ended in::

  SIGNOFF PASS txp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check compared the main figures with ``runs/signoff.csv``, which
``signoff-whole-3`` wrote: 17 of 17 items passed. The lock check had nothing
to compare in the clean checkout, which lies outside the folder that holds
the locked limits; in the working copy it passed in ``signoff-whole-3``. The project's own steps of ``make
signoff`` gave:

=========================================  ================================================
Step                                       Result
=========================================  ================================================
``make equiv EQUIV_STAGE=trim``            EQUIVALENT (exit 0), registers free, scan_en at 0
``make floorplan-check ABSTRACT=...``      93 passed, 0 failed
``make scan-sim``                          16 passed, 0 failed
``make xprop``                             2 passed, 0 failed
``make targets``                           35 met, 0 missed
``make view-checks``                       ``compare_views: PASS``; ``check_view_sdc: FAIL``
                                           (func worst setup +4.887 ps, shift worst hold
                                           +13.649 ps in the fresh session), a listed miss
=========================================  ================================================

``make signoff`` therefore exited 1, for the fresh-session check alone. Every
figure of these steps equals the one in the run record Third whole sign-off
run and in the README.

Figures before and after the closure work
-----------------------------------------

``grid-5.4`` is the layout of the earlier sign-off (run ``signoff-whole-2``),
``trees-hold`` that of this release (run ``signoff-whole-3``), both from the
same netlist.

===============================  ======================  ======================
Figure                           grid-5.4                trees-hold
===============================  ======================  ======================
Sign-off verdict                 PASS, 28 checks, three  PASS, 28 checks, no
                                 registers groups under  register listed
                                 ``[[retimed]]``
Worst setup slack (func, SS)     +107.0 ps               +113.5 ps
Worst hold slack (FF)            +5.6 ps                 +2.9 ps
Core tree                        9 levels, 2,745         7 levels, 1,485
                                 buffers                 buffers
Insertion at SS, worst domain    336.7 ps (host)         266.0 ps (core)
Hold buffers                     9,688, 6.37%            3,964, 2.71%
Hold buffers needed in no scene  3,939                   1,140 (kept for the
                                                         flow's 5 ps margin)
Placed cells                     76,189                  68,684
Static drop, VDD and VSS         2.49%, 2.72%            2.50%, 2.64%
Power at TT                      164.6 mW                167.3 mW
Mutants                          26 of 30, 14 of 20      27 of 30, 15 of 20
Abstract's M7                    one obstruction over    open in the three
                                 the die                 bands
===============================  ======================  ======================

What was not checked
--------------------

The DRC deck ran on the 124 of 620 windows that the command draws, and a
second draw (``--seed 2``) on the same layout was clean too. ASAP7 has
no LVS deck, so LVS traced metal and vias to the cells' pins. The SRAMs are
black boxes with typical timing views and assumed powers. The fresh-session
check of the flat SDC fails on the shift mode's hold and the functional
mode's setup, a listed miss with its causes in the run record Hand-off views
against the block's own timing. The testbench's ``completion_wait`` run fails
outside the sign-off runs, as the specification's Verification section
gives. No chip-level route, drop analysis or timing of the block inside a
chip was run.
