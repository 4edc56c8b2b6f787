Release 1.6
===========

Release 1.6 mends two faults that simulation at the ports found in release
1.5's source, and lays the mended source out afresh on the place of releases
1.3 and 1.5 (specification, Release 1.6 layout). Every layout below was made
at 8 threads, and every bench figure comes from the simulator unless it names
the sign-off command.

Faults and directed cases
-------------------------

Each fault got a directed case, committed before its mend with a row in
``tb/pending``, and the mend removed the row. ``make mend-probe-1.6`` runs
both cases on release 1.5's source with release 1.6's testbench patches and
requires each to fail with its own message. Seed 1, error limit lifted:

==================================================  ==========  ==========  ==========
Case (run)                                          32 bytes    16 bytes    After
==================================================  ==========  ==========  ==========
Bulk frames with all data in, ended with an error   5 of 117    13 of 117   0 of 117
word amid abandoned doorbells (preempt)
Idle-port doorbells behind an inline burst over     0 of 8      8 of 8      0 of 8
the host and egress sides (inline_latency)
Worst time outside the crossing figure and stated   17.5 ns     32.3 ns     19.6 ns
wait, against 22.7 ns (inline_latency)
==================================================  ==========  ==========  ==========

The 32-byte figure of the last row is the worst of seeds 1 to 10, the others
are seed 1; after the mend it is the 16-byte build's.

The first fault: while a preemptable frame was being sent, an aborted queue
head was dropped ahead of the frame's next move, and each drop took a
builder selection and the hold after it, during which no plan of the port
was valid. Heads aborted one behind another kept the frame back until its
lead ran out, and the staging guard wrote the error word. Two changes were
each needed: the frame's move goes ahead of the drop, and the frame may plan
inside the drop's hold. Alone, the first still lost a frame at 16 bytes
(seed 17) and the second lost 1 to 5 frames at 32 bytes and 5 to 11 at 16 in
seeds 1 to 4.

The second fault: at 16 bytes the builder read each 32-byte inline beat from
the same macro in two consecutive cycles, so a decoder write that met the
first read was held through the second, and every later entry of the host
crossing waited. The payload buffers are read the same way, and a completion
write was held through four reads. In the `workload` run at 16 bytes (a
counting monitor outside the tree) held completion writes fell from 1,166
cycles to 512, against 509 at 32 bytes.

Merging the mends
-----------------

The merged source failed ``preempt`` at 16 bytes, seed 2 (``make
bench-widths``): port 3's 1,435-byte frame, all data in, ended with an error
word after 384 bytes. A trace showed its resume held 130 ns behind the rule
for bulk starts on a nearly empty crossing, then started on an empty
crossing, and its next move ready at 47,398.5 ns with 14.6 cycles of lead
while ports 0 to 2 were late too. The late ports were served in port order,
four cycles a move, and port 3 came 11 cycles later with 2.6 cycles left.
The builder now serves the late port with the least lead first, from the
leads of the cycle before. After it, ``preempt`` passed at both widths with
seeds 1 to 12, the twelve runs at both widths with seeds 1 to 4 (96 runs),
and ``preempt``, ``bulk``, ``errors`` and ``workload`` at both widths with
seeds 5 to 24, but for ``errors`` at 32 bytes, seed 22. That run fails on
release 1.5's source too: its wait for the drain after the host bubbles amid
bulk frames ends just past 10 us with every frame sent.

Layout
------

Two layouts were made with ``make finish`` on the same frame and stages as
release 1.5, and each was judged by the whole sign-off run:

=========================================  =========  ========  ==========  ===================
Layout                                     Setup, SS  Hold, FF  Power, TT   Note
=========================================  =========  ========  ==========  ===================
release 1.5 (``mend-whole-1``)             +41.1 ps   +1.7 ps   169.2 mW    DEF 3c1bfb48
both mends, port order (``drop-whole-1``)  +46.0 ps   +2.9 ps   168.5 mW    DEF 0ffe996d, PASS
the least-lead rule (``drop-whole-2``)     +52.9 ps   +2.2 ps   168.9 mW    DEF ea77e101, PASS
=========================================  =========  ========  ==========  ===================

``drop-whole-1`` (tree of commit 04dd7d7) passed with 29 checks, and the
16-byte miss above was found beside it. The view check failed on the final
layout: the flow's worst functional setup path, from a builder context's
``bulk_need`` register, runs through two AO331 gates in a row whose inputs
share a net, and the second fell outside the check's 1 ps slew agreement
because the first, set apart, had changed its input slew by 1.8 ps. The
check now sets apart a tied gate right behind one set apart; it reads 14.2
ps of the views' 14.4 ps gain as the timers' difference, still fails on a
copy of the views with 5 ps more setup uncertainty on ``clk_core``, and
still passes on release 1.5's views.

Sign-off
--------

The layout of commit f5c361c (routed DEF sha256 ea77e101...) was signed off
by the whole run ``drop-whole-2`` (``signoff run signoff/txp_mend.toml -j 11
--record``, 41 minutes)::

  PASS  frozen       5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS txp_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==========================  ==========================
Figure                      Release 1.5 (mend-whole-1)  Release 1.6 (drop-whole-2)
==========================  ==========================  ==========================
Setup, SS                   +41.1 ps                    +52.9 ps
Hold, FF                    +1.7 ps                     +2.2 ps
Power at TT                 169.2 mW                    168.9 mW
Drop, VDD and VSS           2.52% and 2.64%             2.52% and 2.65%
Logic cells                 60,742                      61,484
Placed cells                73,374                      72,906
Mutants                     26 of 30, 16 of 20          26 of 30, 16 of 20
Coverage, lines             97.88%                      97.90%
==========================  ==========================  ==========================

The worst setup path runs in ``descriptor_fetch`` and the worst hold end is
an egress SRAM data pin at FF. The register check passed with 108 of 56,852
compare points, in the express CRC registers of the staging logic, resting on
20,000 random cycles rather than a proof. The mutant check caught 26 of 30,
at its bar, with release 1.5's survivors.

The own scripts on the same layout (run ``drop-checks-1``): equivalence of
the routed netlist to the RTL EQUIVALENT; floorplan and scan check 94 of 94
with the abstract; scan shift 16 of 16; reset check 3,064 outputs, no unknown;
targets 35 met; ``compare_views`` PASS (72 arcs); ``check_view_sdc`` PASS
after the change above; crossing bounds 8 of 8; the arbiter probe; ``make
bench-widths`` 48 of 48; ``make mend-probe`` 21 of 21. ``make mtbf`` on
``drop-whole-2`` gave 1.5e23 s into ``clk_core`` at SS and every domain over
3.2e11 s at SS and TT (run ``drop-mtbf-1``). Release 1.6's views were not
compared with release 1.5's.

CI (``.ci/run`` in a fresh clone of commit 51a5d8d, empty ``HOME``, an
otherwise empty environment) passed in 17 minutes, beside the clean run below
(``ci-clone-7``).

From a clean checkout
---------------------

``make signoff`` ran once, uninterrupted, in a fresh clone of commit 51a5d8d
beside the specification's lock with an empty build folder (run
``drop-clean-1``, 3,410 s, beside CI). It laid the block out to GDS with its
views, rebuilt release 1.3 at commit 37a9f07, and then::

  build/eco2/fill/txp.def: OK
  build/txp/hold_eco/txp.def: OK
  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txp_mend: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: every step passed

Its view check ran with the set-apart change of commit d185d87.
