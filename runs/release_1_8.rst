Release 1.8
===========

Release 1.8 mends three faults that simulation at the ports found in release
1.7's source, and lays the mended source out once, afresh, on the place of
releases 1.3 and 1.5 to 1.7 (specification, Release 1.8 layout). The layout
below was made at 8 threads, and every bench figure comes from the simulator
unless it names the sign-off command.

Faults and directed cases
-------------------------

Each fault got a directed case. The cases of the first and third faults were
committed before their mends with a row in ``tb/pending``, and each mend
removed its row. The case of the second fault that was committed before its
mend never failed on release 1.7's source; a sweep after the mend found why,
and the case was replaced by one that fails there (below). ``make
mend-probe-1.8`` runs the three cases on release 1.7's source with release
1.8's testbench patches and requires each to fail with its own message, the
``errors`` and ``preempt`` cases at 16 bytes and the ``reset_mac`` case at
both widths. Error limit lifted:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case (run)
     - 1.7, 16 bytes
     - 1.7, 32 bytes
     - 1.8, each width
   * - Clean frames not sent whole behind a doorbell whose last beat comes
       late, of 128 a run (errors, ``guard-before-1``, ``guard-after-1``)
     - 1 to 10 in each of seeds 1 to 16
     - 0 in each of seeds 1 to 4
     - 0 in each of seeds 1 to 8
   * - Frames whose data had arrived ended with an error word while their
       late cut waited behind express starts, of 100 a run (preempt,
       ``lead-before-2``, ``lead-after-2``)
     - 15 to 23 in each of seeds 1 to 8
     - 0 in each of seeds 1 to 8
     - 0 in each of seeds 1 to 16
   * - Doorbells taken just after a MAC reset's edge A not sent whole, of
       120 a run (reset_mac, ``flush-before-1``, ``flush-after-1``)
     - 2 to 8 in each of seeds 1 to 8
     - 2 to 8 in each of seeds 1 to 8
     - 0 in each of seeds 1 to 8

At seed 1, which the probe runs, the cases lose 3 clean frames (errors, 16
bytes), 18 bulk frames (preempt, 16 bytes) and 2 and 7 doorbells (reset_mac,
32 and 16 bytes) on release 1.7's source.

The first fault: when the staging logic's guard ends the open frame with the
error word in the READ state, it marks the frame's chunks still to come as
dropped (``drop_express`` or ``drop_preemptable``). In the cycle in which
the READ state takes the frame's last chunk and that chunk's only word left
is partial, the chunk moves to the byte path and is popped with no word
written, so the guard is not held off, and no chunk of the frame is left:
the mark then discarded the port's next frame of that kind to its last
chunk, and its slot was freed with nothing sent or counted. The guard now
marks nothing when the READ state takes the frame's last chunk in its cycle
(``last_taken``). At 32 bytes the case lost no frame on release 1.7's
source.

The second fault: the builder served a late frame's move or cut out of turn
only while no express start of another port waited. A frame started on an
empty crossing has about 14.6 core cycles of lead when its next step can be
planned. In the sweeps below a move held behind three express starts waited
at most 10 cycles and kept 4.6 cycles of lead at its selection, and was
sent; a cut, which the staging logic closes with the mCRC a cycle after its
chunk arrives, waited up to 12 cycles, was selected with 2.6 cycles of lead,
and was ended. The
late frame's move or cut now goes ahead of waiting starts too, the least
lead first. A first version let any number of them pass a waiting start,
which left the start's wait without a bound; each port now counts the late
plans selected out of turn while its own start waits, and after three the
turn alone serves until that start is selected. A start then waits for at
most three plans more than before, 12 core cycles at 16 bytes and 6 at 32,
within the 8 words of margin of the contended bounds.

The third fault: the core learned of a MAC reset from the MAC side's flush
flag alone, which rises at MAC edge A+2; the staging logic and the builder
register it one edge after it reaches the core, and the builder still
selected a start or cut planned in the cycle before its copy rose, whose
chunks the staging logic, by then flushing, dropped and counted in
``MAC_DROPS``. A monitor that is not kept
counted the ``clk_core`` edges from MAC edge A+1 to the first edge after
which port 0's ``eg_mac_reset`` and the staging logic's copy are high, over
the 123 MAC resets of the ``reset_mac`` run, seeds 1 to 3 at 32 bytes (run
``flush-edges-1``):

=====================  ========================  ========================
Source                 ``eg_mac_reset``          staging logic's copy
=====================  ========================  ========================
release 1.7            4th in 43, 5th in 326     5th in 43, 6th in 326
release 1.8            2nd in 369                3rd in 369
=====================  ========================  ========================

The egress crossing's synchronizer into the core now also carries the MAC
side's reset flop, which rises at A+1, and keeps it one more core cycle; the
builder starts and cuts no frame while the flag or its copy is set. The
simulator has no metastability, so a synchronizer that settles a cycle late
adds one edge to these figures by argument only.

The directed cases
------------------

The errors case feeds preemptable frames of 1,000 to 1,518 bytes on ports 0,
2 and 3 (two queued a queue, at most six unsent a port) with completions 20
to 60 ns after each request, and sends on port 1 doorbells of 65, 161, 167
and 231 bytes, whose last chunk holds one partial word, with the last beat
late by 19 to 26, 42 to 49, 42 to 49 and 63 to 70 host cycles, four trials a
step, each followed at once by a clean doorbell of port 1. The steps come
from a scan of 0 to 99 cycles, two trials a step, over seeds 1 to 8 at 16
bytes on release 1.7's source (run ``guard-scan-1``), which lost clean
frames only at 22 (65 bytes), 45 to 47 (161 and 167) and 64 to 70 (231).
Without the bulk traffic no lateness lost a frame (400 trials), because the
builder's own error word came first.

The preempt case rings a preemptable frame of 128 or 300 bytes on port 3
with completions 20 ns after each request, and hands a clean 64-byte inline
doorbell for port 3 and then one each for ports 0, 1 and 2 to the host 93 to
97.9 ns (128 bytes) or 99 to 103.9 ns (300 bytes) after the ring, in steps
of 0.1 ns. The case committed first, a 100-byte frame whose second move met
three express starts, passed on release 1.7's source, and so did the scans
described in its commit (run ``lead-scan-1``). A monitor that is not kept,
which records for every late plan held behind a waiting start its wait and
its lead at selection, showed moves held at most 10 cycles with 4.6 cycles
of lead left; a sweep of port 3's own doorbell first, whose frame's next
step is then a cut, lost frames at delays of 95 to 96.5 ns (128 bytes), 101
to 102.5 ns (300 bytes) and 125 to 126.5 ns (1,064 bytes) on release 1.7's
source, in every seed run (``lead-scan-2``). The committed windows lost 6 to
14 of 51 in each of seeds 1 to 16 at both lengths there.

The reset_mac case drives ``rst_mac_n`` low 0.1 ns after a ``clk_mac`` edge,
so that the next edge is edge A, and hands an inline doorbell to the host 0
to 0.495 ns after A in steps of 5 ps on an idle port, then 0 to 0.38 ns in
steps of 20 ps while a 600-byte preemptable frame of the port is on the wire;
the reset lasts three MAC cycles, the shortest that the testbench's port
checker takes as a reset. A sweep of 0 to 2.5 ns on release 1.7's source
lost doorbells only when they were handed over within 0.31 ns of A, their
first beats taken 1.04 to 1.40 ns after A (run ``flush-scan-1``). The second
pass lost none on release 1.7's source, nor with a trial RTL change that
keeps the builder from selecting a start or cut only while its own copy of
the reset is set, so it does not tell that partial mend from the whole one.

The new cases were also run once, seed 1, on older sources with all the
testbench patches (run ``turn-older-1``): release 1.6's source fails all
three (4; 16; 2 and 7), release 1.5's the errors case (7) and the reset_mac
case (2 and 2) but not the preempt case, and the source of releases 1.1 to
1.4, which has no staging guard, the errors case (4), by a cause that was
not traced, and the reset_mac case (11 and 11).

After the mends the twelve runs pass at both widths with seeds 1 to 4 (96
runs, ``turn-bench-1``); preempt, inline_latency, workload, errors and
random at both widths with seeds 5 to 16 pass 119 of 120. The miss is errors
at 16 bytes, seed 5: the drain after the case of host bubbles amid bulk
frames took 10.2 us against the testbench's 10 us wait (measured with a copy
that waits 20 us), and every frame was sent; on release 1.7's source with
release 1.7's testbench that seed passes, and seed 22 at 32 bytes fails the
same way, which with the new testbench passes. The runs now take about 695
us of simulated time at each width against 555 us before (errors 94 us
instead of 56, preempt 248 instead of 234, reset_mac 103 instead of 15).

Layout
------

One layout was made, with ``make finish views`` on the frame and stages of
releases 1.5 to 1.7 (run ``turn-finish-1``, 4 minutes at 8 threads, RTL as
in commit 70d89d6). Each egress crossing's synchronizer into the core has
one more flop, so the layout has 204 synchronizer flops (SLVT); the design
has 18,033 flops in 16 chains of 1,127 and 1,128. Detailed routing ended
with 0 violations. The flow's own worst functional setup path at SS after
routing reads +64.0 ps, and the hold ECO stage changed 1 cell in shift at
FF. A first layout of the same rules without the limit of three late plans
(commit e87ed6d, run ``turn-finish-0``) was not signed off.

=========================================  =========  ========  ==========  ===================
Layout                                     Setup, SS  Hold, FF  Power, TT   Note
=========================================  =========  ========  ==========  ===================
release 1.7 (``feed-whole-1``)             +39.5 ps   +2.8 ps   168.8 mW    DEF 1ee1fa8a
release 1.8 (``turn-whole-1``)             +70.8 ps   +1.0 ps   169.6 mW    DEF 953cc605, PASS
=========================================  =========  ========  ==========  ===================

The worst setup path now runs in ``egress_port``, from port 2's walk pointer
to its count of the frames lost to a MAC reset; release 1.7's ran from a
port's staging lead register to its ``late`` flag. The worst hold end is an
input path, ``host_rx_tdata`` into the host crossing's input register, at
FF.

No ECO was needed.

Sign-off
--------

The layout of commit ee8f461 (routed DEF sha256 953cc605...) was signed off
by the whole run ``turn-whole-1`` (``signoff run signoff/txp_mend.toml -j 11
--record``, 40 minutes)::

  PASS  frozen       5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  crossings    13 of 13 items passed
  PASS  bench        18 of 18 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS txp_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first whole run on the same layout (``turn-whole-0``) was stopped after
its crossings check had failed on the new crossing, the MAC domain's reset
into the core, which no ``[[crossing]]`` entry listed, and after the
testbench's preempt case had changed under it. The entry was added with its
reason (commit 6d421fc), ``--only crossings`` then passed 13 of 13, and the
whole run was made again on the committed tree.

==========================  ==========================  ==========================
Figure                      Release 1.7 (feed-whole-1)  Release 1.8 (turn-whole-1)
==========================  ==========================  ==========================
Setup, SS                   +39.5 ps                    +70.8 ps
Hold, FF                    +2.8 ps                     +1.0 ps
Power at TT                 168.8 mW                    169.6 mW
Drop, VDD and VSS           2.53% and 2.65%             2.52% and 2.65%
Logic cells                 63,129                      63,007
Placed cells                74,301                      75,998
Mutants                     26 of 30, 16 of 20          26 of 30, 15 of 20
Coverage, lines             97.94%                      98.35%
==========================  ==========================  ==========================

The equivalence check proved all 18,035 registers' next states, 452
outputs and 3,195 macro inputs of the routed netlist equal to the
synthesized one. The coverage report lists the staging guard's two drop
marks and the drop of a marked chunk (``egress_staging.sv`` lines 649, 651,
511 and 515) as not covered at 32 bytes, the width of the sign-off's runs,
and in ``builder_context`` the halt plans under MAC reset (lines 215 and
216) and ``BULK_CLOSE`` in P_SEND (lines 233 and 234).

The mutant check caught 26 of 30 and 15 of 20. The survivors of the first
draw are mutants 5, 6, 8 and 11, at the sites of releases 1.5 to 1.7 (the
arbiter probe answers 5). Four of the five control survivors sit at the
sites that the specification answers for release 1.1 (Verification): 92,
``started`` stuck at 1 in port 0's ``cut_pending``; 100, the staged age
one lower at a push when the age is 255; 108, port 1's ready picker with a
group pointer that never moves; and 109, port 1's byte count cleared on
every full data word but a fragment's last. The fifth, mutant 95, holds
``hold_done`` at 1 in port 1's MAC-side flush control, so the MAC side
clears its sent pointer at once when it enters a flush instead of after its
hold count. It was examined by reading and with a monitor that is not kept,
on the ``reset_mac`` run at seed 1 with the mutant forced in the simulator:
in each of the 46 flushes of port 1 the core captured the sent pointer for
its count of lost frames 1.9 ns after the mutant cleared it, before the
cleared value could cross two synchronizer flops and the register behind
them, so the count was right and the run passed. Since release 1.8 the core
enters its flush from the MAC side's reset flop, a MAC cycle ahead of the
flag, and captures the pointer that much earlier; a phase sweep of 32 MAC
resets with frames waiting in each port's crossing (not kept) did not tell
the mutant either. The mutant changes no count for the resets that the
interface allows, as far as this reading goes.

The own scripts on the same layout (run ``turn-checks-1``): equivalence of
the routed netlist to the RTL EQUIVALENT; floorplan and scan check 94 of 94
with the abstract; scan shift 16 of 16; reset check 3,064 outputs and 27,785
register checks, no unknown; targets 35 met; ``compare_views`` PASS (72
arcs, none over 3 ps); ``check_view_sdc`` PASS (0.5 ps set apart on the
worst setup path); crossing bounds 8 of 8; the arbiter probe; ``make
bench-widths`` 48 of 48; ``make mend-probe`` 27 of 27. ``make mtbf`` on ``turn-whole-1`` gave 3.6e22 s into ``clk_core`` at SS
(5.0e43 s at TT), 1.7e29 s into ``clk_host``, 1.3e71 s into ``clk_ahb`` and
1.3e92 s into ``clk_mac``, every domain over 3.2e11 s at SS and TT, with a
smallest flag slack of 648.8 ps (run ``turn-mtbf-1``); release 1.7 read
1.6e23 s into the core, with one synchronizer flop fewer a port. Release
1.8's views were not compared with release 1.7's.

CI (``.ci/run`` in a fresh clone of commit ee8f461, empty ``HOME``, an
otherwise empty environment) passed in 12 minutes 6 seconds alone (run
``ci-clone-11``): the sign-off command's design, bench, coverage and mutant
checks (the lock not applicable outside the lock's folder) beside the flow
to global placement with its checks, equivalence, the early sign-off and
the floorplan check (83 passed).

From a clean checkout
---------------------

``make signoff`` ran once, uninterrupted, in a fresh clone of commit ee8f461
beside the specification's lock with an empty build folder (run
``turn-clean-1``, 3,176 s, alone). It laid the block out to GDS with its
views, rebuilt release 1.3 at commit 37a9f07, and then::

  build/eco2/fill/txp.def: OK
  build/txp/hold_eco/txp.def: OK
  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txp_mend: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: every step passed

Every own script passed in it, with the mend probes 27 of 27 and ``make
bench-widths`` 48 of 48. The layout flow took about 4 minutes at 8 threads
in the working copy, against 15 for release 1.7's; the flow's scripts and
settings are release 1.7's, and why it ran faster was not looked into.
