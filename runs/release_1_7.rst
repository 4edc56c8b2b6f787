Release 1.7
===========

Release 1.7 mends two faults that simulation at the ports found in release
1.6's source at ``BUILDER_BYTES`` = 16, and lays the mended source out once,
afresh, on the place of releases 1.3, 1.5 and 1.6 (specification, Release
1.7 layout). The layout below was made at 8 threads, and every bench figure
comes from the simulator unless it names the sign-off command.

Faults and directed cases
-------------------------

Each fault got a directed case, committed before its mend with a row in
``tb/pending``, and the mend removed the row. ``make mend-probe-1.7`` runs
both cases on release 1.6's source with release 1.7's testbench patches and
requires each to fail with its own message at 16 bytes. Seeds 1 to 40, error
limit lifted (runs ``mend17-before-2`` on release 1.6's source with the
testbench patches and ``mend17-bench-1`` on release 1.7's):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case (run)
     - 1.6, 16 bytes
     - 1.6, 32 bytes
     - 1.7, each width
   * - Bulk frames with all data in, ended with an error word amid bursts of
       abandoned doorbells ahead of clean ones (preempt)
     - 43 of 29,105, in 29 of 40 seeds
     - 0 of 29,105
     - 0 of 29,105
   * - Rounds in which an idle port's doorbell behind four 256-byte inline
       doorbells a port and 128 completions exceeds the host and egress
       sides (inline_latency)
     - 273 of 320, in every seed
     - 0 of 320
     - 0 of 320
   * - Worst time outside the crossing figure and stated wait, against
       22.69 ns (inline_latency)
     - 25.59 ns
     - 20.22 ns
     - 16.33 ns

At seed 1, which the probe runs, the preempt case loses 1 of 728 frames at
16 bytes on release 1.6's source (port 0's 1,314-byte frame, ended after
1,152 bytes), and the inline_latency case leaves 23.14 to 25.38 ns in 8 of 8
rounds.

The first fault: release 1.6 dropped an aborted express queue head by a plan
that moved no data. Though the drop waited for a cycle in which the frame's
move could not be planned, its entry then sat in the staging buffer, which
the frame's next bulk move needs empty; the frame's cut for the clean
doorbell behind the drops could not plan inside the drop's hold; and the
late cut then waited behind other ports' express starts. At 16 bytes the
frame has about 20 core cycles of lead when its next move can go, so a few
such delays ended it. The drop now happens beside the engine, as the freeing
of an error-ended frame's slot does: it frees the slot, pops the express
queue and counts the doorbell in ``FRAMES_ERROR`` without a selection, hold
or staging entry. The port's context asks for it only while its head
lookups are fresh. The cut of a frame whose lead has fallen under 640/25
cycles also goes ahead of the turn, as its move does, and does not count as
a waiting express start.

The second fault: the inline store held a decoder write that met a builder
read on its macro and kept ``wr_ready`` low for that cycle. At 16 bytes the
builder reads the slot macros every second cycle with alternating parity, so
after a stall the decoder's next beat met the next read too, and while the
builder moved inline beats the decoder fell toward a beat in two cycles. The
store now keeps up to two writes in order behind the reads and lands two in
a cycle when they fall on different macros, one on each; ``wr_ready`` is low
only while both entries are taken, and is a flop. The decoder raises an
abort only once no write is held (``wr_held``), as before with the single
entry.

The directed cases
------------------

The preempt case sends preemptable bulk frames of 60 to 1,518 bytes on all
four ports, one every 200 to 460 ns a port, with completions 20 to 60 ns
after each request, for 60 us. In bursts, for the four ports in turn from a
random one, it sends three one-beat inline doorbells of 65 to 256 bytes a
port (each ends early and is dropped) and then a clean doorbell of 60 to 256
bytes a port; the next burst follows 100 to 300 ns after the clean frames
have left. It fails on any bulk frame whose data had all arrived before its
start that ends with an error word, and the dropped doorbells count in the
expected ``FRAMES_ERROR``.

The inline_latency case first sent 96 completions between the burst and the
idle port's doorbell. On release 1.6's
source it failed at both widths (run ``mend17-before-1``, seeds 1 to 40: 317
of 320 rounds at 16 bytes, 24.18 to 29.14 ns, and 100 of 320 at 32, 22.70 to
23.70 ns, against 22.69). On the mended source at 16 bytes (run
``mend17-after-1``) the case's own check that all 12 burst frames report in
``INLINE_LATENCY`` ahead of the doorbell failed in 5 of seeds 1 to 40, 7 of
8 rounds each: with the
decoder no longer behind, the last burst frame reported within one 16 ns
register read of the doorbell's report. Runs with 112 and 128 completions
(``mend17-count-1``) passed at both widths with seeds 1 to 40 on the mended
source and failed at 16 bytes with every seed on release 1.6's (310 and 273
of 320 rounds), and at 32 bytes with none. The case keeps 128, for the wider
margin of the report order, and the probe requires it to fail at 16 bytes
only. The 32-byte cost of the held write, which the mend removes at that
width too, so shows only in the 96-completion runs above, which the
committed testbench no longer makes. In ``mend17-before-1`` the preempt
case ended 43 frames in 29 of 40 seeds at 16 bytes and none at 32, and in
``mend17-after-1`` none at either width.

After the mends, the twelve runs pass at both widths with seeds 1 to 4 (96
runs, ``mend17-bench-1``), and preempt and inline_latency at both widths with
seeds 1 to 40. ``FIGURE inline_cycles`` stays 9 and ``completion_cycles``
38; ``egress_gbps`` is 97.37 to 97.57 over those seeds.

Layout
------

One layout was made, with ``make finish`` on the frame and stages of
releases 1.5 and 1.6 (run ``feed-finish-1``, 15 minutes at 8 threads). With
the inline store's second write entry the design has 18,013 flops, in 16
chains of 1,125 and 1,126. The global route's congestion
report lists 56 gcell edges over the router's adjusted capacity (53 by one
track, 2 by two, 1 by three), each beside free tracks, and detailed routing
ended with 0 violations. The flow's own worst functional setup path at SS
reads +30.7 ps, and the hold ECO stage changed 5 cells in shift at FF.

=========================================  =========  ========  ==========  ===================
Layout                                     Setup, SS  Hold, FF  Power, TT   Note
=========================================  =========  ========  ==========  ===================
release 1.6 (``drop-whole-2``)             +52.9 ps   +2.2 ps   168.9 mW    DEF ea77e101
release 1.7 (``feed-whole-1``)             +39.5 ps   +2.8 ps   168.8 mW    DEF 1ee1fa8a, PASS
=========================================  =========  ========  ==========  ===================

The worst setup path now runs from a port's staging lead register to its
``late`` flag in ``egress_staging``, a path that the mends do not change;
release 1.6's ran in ``descriptor_fetch``. No ECO was needed.

Sign-off
--------

The layout of commit b12f6cb (routed DEF sha256 1ee1fa8a...) was signed off
by the whole run ``feed-whole-1`` (``signoff run signoff/txp_mend.toml -j 11
--record``, 66 minutes)::

  PASS  frozen       5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  bench        18 of 18 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS txp_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==========================  ==========================
Figure                      Release 1.6 (drop-whole-2)  Release 1.7 (feed-whole-1)
==========================  ==========================  ==========================
Setup, SS                   +52.9 ps                    +39.5 ps
Hold, FF                    +2.2 ps                     +2.8 ps
Power at TT                 168.9 mW                    168.8 mW
Drop, VDD and VSS           2.52% and 2.65%             2.53% and 2.65%
Logic cells                 61,484                      63,129
Placed cells                72,906                      74,301
Mutants                     26 of 30, 16 of 20          26 of 30, 16 of 20
Coverage, lines             97.90%                      97.94%
==========================  ==========================  ==========================

The worst hold end is an egress SRAM address pin at FF. The register check
passed with 109 of 57,686 compare points, in the express CRC registers of
the staging logic, resting on 20,000 random cycles rather than a proof. The
coverage report lists the staging guard's line and ``BULK_CLOSE`` in P_SEND
as not covered, as in release 1.6, and the new drop logic as covered.

The own scripts on the same layout (run ``feed-checks-1``): equivalence of
the routed netlist to the RTL EQUIVALENT; floorplan and scan check 94 of 94
with the abstract; scan shift 16 of 16; reset check 3,064 outputs, no
unknown; targets 35 met; ``compare_views`` PASS (72 arcs); ``check_view_sdc``
PASS (0.5 ps set apart on the worst setup path); crossing bounds 8 of 8; the
arbiter probe; ``make mend-probe-1.7`` 2 of 2. ``make mtbf`` on
``feed-whole-1`` gave 1.6e23 s into ``clk_core`` at SS and every domain over
3.2e11 s at SS and TT (run ``feed-mtbf-1``). Release 1.7's views were not
compared with release 1.6's.

CI (``.ci/run`` in a fresh clone of commit b12f6cb, empty ``HOME``, an
otherwise empty environment) passed in 26 minutes 28 seconds beside the clean
run below (``ci-clone-8``), and in 21 minutes 37 seconds nearly alone
(``ci-clone-9``), over the 20 minutes that CI aims at, because the longer
bench and the flow ran in a row. ``make ci`` now runs the two side by side,
and CI passed in 15 minutes 56 seconds in a fresh clone of commit 43257f1
(``ci-clone-10``).

From a clean checkout
---------------------

``make signoff`` ran once, uninterrupted, in a fresh clone of commit b12f6cb
beside the specification's lock with an empty build folder (run
``feed-clean-1``, 6,440 s, beside CI). It laid the block out to GDS with its
views, rebuilt release 1.3 at commit 37a9f07, and then::

  build/eco2/fill/txp.def: OK
  build/txp/hold_eco/txp.def: OK
  PASS  lock         2 of 2 items passed, 1 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txp_mend: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: every step passed

Every own script passed in it, with the mend probes 23 of 23 and ``make
bench-widths`` 48 of 48. The sign-off command's run took 66 minutes in the
working copy and 64 here, against 41 for release 1.6; the cause was not
looked into.
