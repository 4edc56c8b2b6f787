Release 1.5
===========

Release 1.5 mends seven faults that simulation at the ports found in the
source of releases 1.1 to 1.4, and lays the mended source out afresh on
release 1.3's place on the chip (specification, Release 1.5 layout). Every
layout below was made at 8 threads, and every bench figure comes from the
simulator unless it names the sign-off command.

Faults and directed cases
-------------------------

Each fault got a directed case in the run whose subject fits, committed
before its mend with a row in ``tb/pending``, and the mend removed the row.
``make mend-probe`` runs the cases on the source before the mend (release
1.3's, with the mended testbench) and requires each to fail with its own
message. Seed 1, error limit lifted:

================================================  ============  ============  ==========
Case (run)                                        32 bytes      16 bytes      After
================================================  ============  ============  ==========
63-byte frames on four ports, broken (bulk)       5 of 769      60 of 769     0 of 769
60 to 64-byte frames at the slot credits' rate    0 of 276      15 of 276     0 of 276
(bulk), broken
Two-beat doorbells without tlast sent whole       7 of 24       7 of 24       0 of 24
(errors)
Clean doorbells dropped behind a one-beat         7 of 8        7 of 8        0 of 8
doorbell (errors)
FRAMES_ERROR[0] for an error word lost to a       \+ 1          \+ 1          \+ 0
MAC reset (reset_mac)
INLINE_LATENCY behind an error-ended doorbell     16            18            9
(inline_latency, worst)
Express frames not cut behind an abandoned        5 of 16       5 of 16       0 of 16
doorbell (preempt)
Preempt copy split at a bulk frame's start        1 or 2 of 24  1 or 2 of 24  0 of 48
(preempt, each pass)
================================================  ============  ============  ==========

The causes are those that the commit messages give, each read in the RTL and
confirmed in a trace. The first fault also showed at 32 bytes only through
the partial last word's CRC: the traffic of the case in which the second
beat's move waited for the builder's turn (60 and 64-byte doorbells at the
slot credits' rate) broke no frame at 32 bytes on the old RTL and 15 at 16
bytes. Release 1.0's RTL, run with the same cases at 32 bytes (run
``r10-probe``: release 1.0's decoder in a copy of the patched source), failed
every one of them, the bulk run with 5 of 773 frames broken.

Merging the mends
-----------------

The seven mends were made apart and then merged. Two misses showed only in
the merged source, at 16 bytes, and were mended before the layout:

- ``errors``, seed 1: ``FRAMES_ERROR[2]`` read 15 for 14 error-ended frames.
  The staging logic's own error word, which it writes when a frame's lead
  runs out, was counted as it was written and again as the port sent it,
  since error words now count on the MAC side. It now counts on the MAC side
  alone.
- ``reset_host``, seed 6: ``FRAMES_ERROR[1]`` read 2 for 3 frames closed
  unsent and ``INLINE_FREED`` 0x35 against 0x36. A trace showed both beats
  of the stalled doorbell still in the host crossing when the host reset
  discarded them, 45 ns behind the host because completion writes that met
  the builder's reads held the decoder. The block gave out and freed 53
  slots. The run now cuts the doorbell only once the block has given it a
  slot, read in ``INLINE_FREED`` and ``INLINE_FREE``, and the stall lasts
  400 host cycles. The host's lost credit for a doorbell that a host reset
  discards in the crossing is listed as a weakness in the README.

After both, the twelve runs passed at 32 and 16 bytes with seeds 1 to 12
(288 runs).

Layout
------

The layout takes release 1.3's die and pins from ``outline/pins.tsv`` and
runs release 1.0's stage scripts at ``CORE_PERIOD_PS`` = 888.9 with SLVT
synchronizers. Three layouts were judged by the sign-off command's slack
check (``--only slack``) against release 1.3's routed DEF as the frozen
start:

=================================  =========  ==========  ===========================
Layout                             Setup, SS  Hold, FF    Note
=================================  =========  ==========  ===========================
``trial-1``: release 1.3's source  +46.3 ps   +2.3 ps     frozen 5 of 5
``trial-2``: four of the mends     +64.6 ps   -5.0 ps     shift, ``scan_in[6]`` into
                                                          ``u_arbiter``
``trial-2`` with the hold ECO      +64.6 ps   +3.9 ps     2 cells, 4 nets
``trial-3``: the mended source     +41.1 ps   +1.7 ps     with the hold ECO
=================================  =========  ==========  ===========================

The route stage repairs hold with both modes and corners in one session,
where the shift mode's port budgets read one corner's mean arrival, so it
took the scan input end of ``trial-2`` as met. The hold ECO stage, which the
compact derivative introduced, reads the shift mode alone at FF and is now
the last stage of the layout. The first trial's whole sign-off run failed
only its lock, register and mutant checks, because the tree's RTL changed
under it while it ran; every layout check passed, with 0 DRC violations in
124 windows.

Synthesis of the mended source gives 60,825 cells (58,331 with four of the
mends), 2,494 more for the staging logic's lead and the move rules, and
estimates the clock as missed by 44 ps on a register counter, which
placement meets.

Sign-off
--------

The layout of commit fad8b9f (routed DEF sha256 3c1bfb48..., the same bytes
as ``trial-3``'s) was signed off by the whole run ``mend-whole-1``
(``signoff run signoff/txp_mend.toml -j 11 --record``, 40 minutes)::

  PASS  frozen       5 of 5 items passed, 221 s
  PASS  slack        36 of 36 items passed, 277 s
  PASS  bench        18 of 18 items passed, 1462 s
  PASS  gatesim      24 of 24 items passed, 1625 s
  PASS  mutants      2 of 2 items passed, 2026 s
  PASS  ir           2 of 2 items passed, 2165 s
  SIGNOFF PASS txp_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==========================  =========================
Figure                      Release 1.3 (eco2-whole-1)  Release 1.5 (mend-whole-1)
==========================  ==========================  =========================
Setup, SS                   +49.5 ps                    +41.1 ps
Hold, FF                    +2.9 ps                     +1.7 ps
Power at TT                 167.7 mW                    169.2 mW
Drop, VDD and VSS           2.50% and 2.64%             2.52% and 2.64%
Logic cells                 58,193                      60,742
Placed cells                69,648                      73,374
Mutants                     27 of 30, 16 of 20          26 of 30, 16 of 20
Coverage, lines             98.74%                      97.88%
==========================  ==========================  =========================

The worst setup path runs in ``descriptor_fetch`` and the worst hold end is
a host crossing SRAM data pin at FF. The register check passed with 99 of
56,834 compare points, in the express CRC registers of the staging logic,
resting on 20,000 random cycles rather than a proof. The mutant check
caught 26 of 30, at its bar; survivor 5 is the arbiter's age saturation in
slot 12, which ``make arbiter-probe`` answers, and the other three are
release 1.1's.

The own scripts on the same layout (run ``mend-checks-1``): equivalence of
the routed netlist to the RTL EQUIVALENT; floorplan and scan check 94 of 94
with the abstract; scan shift 16 of 16; reset check 2 of 2; targets 35 met;
``compare_views`` and ``check_view_sdc`` PASS; crossing bounds 8 of 8; the
arbiter probe; ``make bench-widths`` 48 of 48 and ``make mend-probe`` 18 of
18. ``make mtbf`` on ``mend-whole-1`` gave 7.5e21 s into ``clk_core`` at SS
and every domain over 3.2e11 s at SS and TT (run ``mend-mtbf-1``). Release
1.5's views were not compared with release 1.3's.

From a clean checkout
---------------------

``make signoff`` ran once, uninterrupted, in a fresh clone of commit 7a1435f
beside the specification's lock with an empty build folder (run
``mend-clean-1``, 3,204 s). It laid the block out to GDS with its views,
rebuilt release 1.3 at commit 37a9f07, and then::

  build/eco2/fill/txp.def: OK
  build/txp/hold_eco/txp.def: OK
  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txp_mend: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: every step passed

The own steps gave the same verdicts as ``mend-checks-1``: equivalence
EQUIVALENT, floorplan 94 of 94, scan shift 16 of 16, reset check 2 of 2,
targets 35 met, both view checks, crossing bounds 8 of 8, MTBF over the
target in every domain, the arbiter probe, the mend probe 18 of 18 and the
runs at both widths 48 of 48.
