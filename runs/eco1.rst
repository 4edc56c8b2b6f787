ECO 1: completions at one core cycle a beat
===========================================

Release 1.0 passed a completion through the decoder in its beats plus 2 core
cycles (2 for a single beat), where the specification's Inline latency and
Buffers and queues sections count one core cycle a beat. The testbench's
``completion_wait`` run showed it on the wire: an inline doorbell behind 24
one-beat completions reached the wire 40.3 to 42.6 ns after its first beat,
against 33 ns. ECO 1 changes the decoder on the routed release 1.0 database
and is released as 1.1.

Cause
-----

The decoder probe (``make eco1-probe``, ``tests/cases/decoder_probe.sv``) runs
the decoder alone with a host crossing that always has the next entry ready
and a fetch that takes every beat. It prints the cycles, counted from the
first completion beat's take, in which entries are taken (``takes``), in
which completion beats leave for the fetch (``pops``) and in which the inline
doorbell behind them is taken. On the release 1.0 decoder::

  probe: one-beat burst N=16 takes 0 1 4 5 8 9 12 13 16 17 20 21 24 25 28 29 pops 2 3 6 7 10 11 14 15 18 19 22 23 26 27 30 31 inline 32 written 34
  probe: one completion N=16 takes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 pops 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 inline 18 written 20

The decoder's ready toward the host crossing is a register, so the gate that
admits a packet start is decided a cycle ahead. It admitted one only while at
most one completion beat was owed, counting the output register without
credit for the beat that the fetch takes in the same cycle. After two
one-beat completions, one in the output register and one in the decode
register, the count stays at 2 for two cycles, and the next two entries are
taken only in cycles 4 and 5. A completion of 16 beats streams, because only
the spare register counts inside a packet, but the packet start behind it
waits the same 2 cycles (18 against 16).

Change
------

The completion output became a queue of two entries (specification,
Completion queue): the present output registers are its head, and a held
entry of 267 registers stands behind it. The gate credits the head when the
fetch takes it and admits a packet start while at most two beats are owed.
The patch is ``eco/eco1.patch`` (53 added and 19 removed lines of
``doorbell_decode.sv``, and the testbench). On the patched decoder::

  probe: one-beat burst N=16 takes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 pops 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 inline 16 written 18
  probe: one completion N=16 takes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 pops 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 inline 16 written 18

The review of the change (design review E1 to E3) found that the fetch takes
owed completions more slowly than the decoder now passes them, which the
specification's terms had missed. The probe's owed-fetch cases hold the
decoder to those terms (an inline doorbell behind 16 owed one-beat
completions taken in cycle 29).

Layout
------

``make eco1`` starts from the routed release 1.0 database that ``make
finish`` builds (``build/txp/trim``) and runs one script a step, each saving
its database and a ``figures.txt`` under ``build/eco1``. The figures below
are those of the layout of commit e3ebfe8 (``make finish`` and ``make eco1``
on an empty build folder, 2026-12-22); the flow of the first release
candidate, commit 8748c0a, is described under Rerouted nets.

=========  ======  ==========================================================
Step       Time    What it did
=========  ======  ==========================================================
synthesis  13 s    the patched RTL with the same synthesis script: 58,279
                   cells, 17,600 registers (release 1.0: 57,052 and 17,333)
cones      16 s    623 cone gates, 267 registers and 45 clock gates to add,
                   110 gates to remove, 1,021 pins to reconnect, 302 old data
                   gates given new inputs; the edited netlist equals the
                   patched one at every register and output on two fresh
                   vector sets, after one round of counterexamples
edit       2 s     the edits on the routed database, fill removed
place      16 s    935 new cells legalized with every kept cell locked,
                   1.9 um from their starts on average and 13.9 um at most;
                   267 scan flops stitched into the 16 chains as one group a
                   chain (lengths 1,084 to 1,102, 1.6% spread, 3,287 um of
                   new hops); 45 clock gates on the leaf nets of the core
                   tree, 27.0 um from their leaves at most; 312 scan enable
                   pins on 20 new buffers; repair of slew and load on the
                   nets of the change, 66 buffers in 22 nets
route      17 s    the wires of 1,490 nets whose pins changed taken off and
                   routed again, 0 violations; 2,107 nets rerouted in the
                   flow's count
repair     17 s    setup, hold, slew and load on extracted wires with kept
                   cells locked: from -6.3 ps of hold, 26 hold buffers,
                   0 violations
fill       16 s    fill cells, reports: func setup +32.3 ps and hold +5.1 ps
                   in the flow's timer, core skew 33.1 ps
=========  ======  ==========================================================

The times are the steps' own. Each step also spends about 10 s reading the
design, and ``make eco1`` takes about two minutes from the synthesized
netlist to the GDS. Against release 1.0 the flow counts 1,048 cells added,
111 removed, 1 resized and none moved, and 2,154 rerouted nets.

A new register is clocked through one of the 45 new clock gates, as the
patched decoder's clock gate wrappers give, and each gate hangs on the
nearest leaf buffer of the core tree that clocks sinks of the same kind and
has room below the tree's cluster size of 16. Each new register is a scan
flop in the release's chains. Each chain takes its share of the new flops
as one group, ahead of the chain's flop of the core domain nearest the new
flops' centre, so the change breaks one kept scan link a chain.

Two faults of the first partial sign-off of this layout were mended in the
flow. With 48 scan enable pins to a buffer and the new clock gates' test
enables left on the release's scan enable nets, the slew at 82 new pins was
0.404 ns against 0.32. The timer treats ``scan_en`` as a constant, so no
repair saw it. Every new scan enable pin now hangs on one of 20 buffers of
its own, 16 pins at most, and the fill step measures the slew with the case
analysis lifted (145.3 ps at most). Behind the new ICGx1 gates the clock slew
at TT was 65.2 ps against 60 at 13 pins. The new gates are now ICGx2, and the
core tree's skew in the flow's timer fell from 56.8 to 38.6 ps. In an earlier
version the placement's slew repair sized up 10 kept drivers and pushed 6
kept cells aside. Every kept cell now goes back to its place, and one that
was sized up keeps its size only where it overlaps no other kept cell.

The first whole sign-off run of the ECO layout failed ``equiv`` on one
point: ``clockgate$_1319``'s next state differed from the synthesized
netlist's. The patch gave that kept gate a new enable, the one of the decoder's
``beat_data`` registers, and it also clocks the scan lockup latch
``scan_lockup_14_983``, which only the layout has. No gate of the patched
synthesis clocks the same cells, so the check paired it by name, and the
patched synthesis, which numbers its clock gates afresh, gives
``clockgate$_1319`` to a gate of ``spare_data`` with another enable. The
registers behind the gate were proved equal in the same run, and the
project's equivalence run proved the routed netlist equal to the synthesized
one with clock gates taken as enables (``make eco1-equiv-synth``). The cone
comparison now renames a kept clock gate that clocks a layout-only latch where
the patched synthesis gives its name to a gate with another enable. It
renames exactly this one, to ``eco1_kept_clockgate_1``, and the
configuration lists its old and new names under ``[frozen]``.

Rerouted nets
-------------

The first release candidate (flow of commit 8748c0a) missed the goal
``nets_rerouted``: the sign-off command counted 4,616 rerouted nets against
the goal of 3,000 that the specification set from the patch's size before
the first layout. A comparison of the two DEFs gave the parts: 1,736 new
nets, 418 nets that the removed gates leave, 1,207 kept nets whose pins
changed and about 1,250 kept nets with their pins unchanged whose wiring the
router moved aside. The goal stands as written. Three causes were found and
mended in the flow.

* Most of the patch's cone gates were copies of logic that had not changed.
  The decode registers (``beat_*``) keep their data in the patched RTL, but
  the patched synthesis builds their data multiplexers on a new select, so
  the cone comparison copied 256 AO32 gates and removed the old AO22 gates
  with their select buffers, touching the data nets on both sides. The cone
  comparison now gives a changed register's old data gate new input
  connections where some choice of the new gate's input nets makes it
  compute the new data net, with the fewest changed pins, when the register
  alone loads that gate through buffers that nothing else loads
  (``scripts/eco_cones --rewire``, in ``make eco1``).
* Each of the 267 new scan flops was paired with the nearest flop of its
  domain and broke a kept scan link of its own. Each chain now takes its new
  flops as one group ahead of one anchor (``flow/eco1_place.tcl``).
* A new cell started at the centre of every pin of its nets, so a data
  multiplexer whose select net has 65 loads started near the select's
  driver, up to 56 um from the register that it feeds. After routing, 87
  slew misses and -67.2 ps of setup (at ``u_decode.cpl_data[173]``) took 121
  repair cells and rerouted 752 more nets. Nets of more than 16 pins now pull
  no new cell that has other nets (``eco_start_fanout`` in
  ``flow/eco1_settings.tcl``). The placement's repair then added 66 buffers
  (was 170), and the routed layout met setup before the repair, which added
  26 hold buffers.

One earlier trial routed only the nets whose pins changed and held every
other net's wiring as special wires in a session of its own, splicing the
new wiring into the design. On the same placement the route step then
counted 3,433 nets in the flow's own count, against 3,893 with the
incremental route. The held wiring made the new nets detour, and the layout
ended at -37.9 ps with 2,006 cells added and 4,513 nets in the flow's count,
so the flow keeps the incremental route.

The first layout with the rewiring failed the sign-off's ``equiv`` and
``rtl`` checks (run ``eco1-whole-5``, stopped after 38 minutes): the next
states of the eight ``u_decode.spare_age`` registers differed from the
patched synthesis and RTL. The rewiring had let an old input net stand in
for a new input with the same signature on the comparison's vectors, where
the new input depends on the new registers and differs only while the held
entry is full, which the vectors missed; the cone copy never reuses such a
net. ``make eco1-equiv-synth`` on that layout also ended without a proof
(exit 2), while the same placement without the rewiring was proved
equivalent. The cone comparison's own check on fresh vectors passed. A
rewired gate must now use each new input that depends on the new registers,
and the equivalence run proves the routed netlist equal to the patched
synthesis (below).

==================================  =============  ============  ============
Figure                              8748c0a        eco1-trial-1  e3ebfe8
==================================  =============  ============  ============
cone gates added                    918            617           623
gates removed                       417            95            110
old data gates given new inputs     0              307           302
new chain hops                      6,214 um       2,161 um      3,287 um
nets touched after placement        2,676          1,596         1,490
buffers of the placement's repair   227            170           66
cells added by the repair step      257            121           26
cells added / removed / resized     1,735 / 418 /  1,241 / 96 /  1,048 / 111
                                    181            100           / 1
nets rerouted, flow's count         3,998          2,787         2,154
nets rerouted, DEF comparison       (not run)      3,021         2,345
setup / hold, func, flow's timer    +28.4 / +5.1   +13.9 / +5.1  +32.3 / +5.1
                                    ps             ps            ps
``nets_rerouted``, sign-off         4,616          3,018         see below
==================================  =============  ============  ============

The trial ``eco1-trial-1`` had the rewiring and one scan group a chain but
the old starts; its sign-off figure is from a ``--only frozen`` run on a
scratch copy of the configuration. The DEF comparison counts the nets of
the ECO DEF that are new, whose pins changed or whose wiring changed, and
the nets of release 1.0 that are gone (3,021 against the command's 3,018 on
the trial); it was run from a scratch script outside the project, so it is
a guide, not a check.

Sign-off
--------

Seven whole runs of the ECO configuration were started
(``signoff run signoff/txp_eco1.toml -j 6 --record``, both modes, SS, TT and
FF).

* ``eco1-whole-1``, on the first candidate's layout before the clock gate
  rename, failed ``equiv`` alone (46 minutes).
* ``eco1-whole-2`` was stopped by the machine's out-of-memory killer 30
  minutes in, with three sign-off runs at once, and ``eco1-whole-3`` by a
  machine shutdown; neither gave a verdict.
* ``eco1-whole-4``, on the first candidate's layout (commit 8748c0a), ended
  SIGNOFF OPEN on the ``nets_rerouted`` goal alone (4,616 against 3,000),
  28 passed, 60 minutes.
* ``eco1-whole-5``, on the first rewired layout (commit f377414), failed
  ``equiv`` and ``rtl`` on the eight ``u_decode.spare_age`` registers
  (Rerouted nets, above) and was stopped after 38 minutes.
* ``eco1-whole-6``, on the layout of commit e3ebfe8, passed every check but
  ``goals``, which failed only because ``signoff/pending`` still listed
  ``nets_rerouted``, which now passed (2,342); 42 minutes.
* ``eco1-whole-7``, on the same layout (commit d0967eb, the pending row
  removed; DEF sha256 3f251e60...30ed1), took 44 minutes and ended::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS txp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals: ``bench_completion_cycles`` 38 (at most 38), ``cells_added``
1,048 (at most 1,800), ``cells_removed`` 111 (at most 500), ``cells_moved``
0 (at most 0), ``nets_rerouted`` 2,342 (at most 3,000); the command also
counts 1 resized cell. Its record wrote the 16 main figures to
``runs/signoff.csv``, equal to those of ``eco1-whole-6``.

The ``[frozen]`` table starts from the routed release 1.0 DEF and keeps
ports, pins, pin order, outline, clock tree and placement; all six passed
with 0 changes, and no ``except`` name matched no change. Its exceptions are
the patch's cells: the 45 new clock gates (``eco1_clockgate_*``), the 267
registers of the held entry (``u_decode.held_*``), the 110 removed gates by
name, and the renamed kept gate with its old name. Every other cell of
release 1.0 is where it was, with its master or a threshold flavour of it.

Figures of ``eco1-whole-7`` against release 1.0's whole run
``signoff-whole-3``:

================================  ==================  ==================
Figure                            1.0                 1.1
================================  ==================  ==================
Verdict                           PASS, 28 checks     PASS, 29 checks
Setup, func SS / TT / FF          +113.5 / +325.5 /   +49.5 / +299.6 /
                                  +368.3 ps           +368.3 ps
Hold, func SS / TT / FF           +22.8 / +13.0 /     +22.2 / +12.6 /
                                  +2.9 ps             +2.9 ps
Port skew host / MAC / AHB (SS)   6.1 / 3.5 / 3.9 ps  6.1 / 3.5 / 3.9 ps
Clock slew (TT)                   31.9 ps             32.2 ps
IR drop VDD / VSS                 2.50% / 2.64%       2.50% / 2.64%
Power (TT, workload)              167.3 mW            167.7 mW
Cell area                         11,977.2 um2        12,139.1 um2
Synthesized cells (synth_cells)   57,030              58,257
Placed cells                      68,684              69,621
LVS                               0 opens in 72,678   0 opens in 73,616
                                  nets                nets
Equivalence to synthesis          17,335 registers    17,601 registers
RTL: proved / random              17,202 / 131        17,470 / 130
Coverage, lines / branches        99.17% / 98.15%     98.74% / 97.94%
Mutants, all / control            27/30, 15/20        27/30, 16/20
Wire length                       753,280 um          766,384 um
``bench_completion_cycles``       (not measured)      38
================================  ==================  ==================

The worst setup path of 1.1 runs from the decoder's ``mode[1]`` register to
``beat_user[13]``, a path of the change, with 49.5 ps to spare. The worst
hold is release 1.0's, at an egress SRAM data pin at FF. Wire lengths are
the sign-off command's ``wire_length_um``; the layout's wiring is 1.7% longer
than release 1.0's (the first candidate's was 16.5% longer).

The survivors of ``eco1-whole-7``'s mutant draw are mutants 6, 8, 11, 91,
98, 107 and 109, and the specification (Verification) gives the reason for
each, from a reading of the patched RTL made for this run.

The project's own scripts on the same layout (run ``eco1-checks-2``, the
working copy at commit e3ebfe8, whose layout the later commits leave as it
is):

===============================  =============================================
Step                             Result
===============================  =============================================
``make eco1-views``              views written; ``describe_scan: PASS``
``make eco1-equiv-synthesis``    EQUIVALENT (exit 0), 18 s
``make eco1-equiv-synth``        EQUIVALENT (exit 0), 72 s
``make eco1-equiv-rtl``          INCONCLUSIVE (exit 2, no relation between
                                 the registers found), a listed miss
``make eco1-floorplan-check``    93 passed, 0 failed
``make eco1-scan-sim``           16 passed, 0 failed (chains of 1,084 to
                                 1,102 flops)
``make eco1-xprop``              2 passed, 0 failed
``make eco1-targets``            35 met, 0 missed
``make eco1-view-checks``        ``compare_views: PASS`` (72 arcs, none over
                                 3 ps); ``check_view_sdc: FAIL`` (func worst
                                 setup +8.264 ps, shift worst hold +14.180
                                 ps in the fresh session), a listed miss
===============================  =============================================

Layout targets of the ECO layout (``eco1-checks-2``): clock skew at SS
31.5 ps core, 11.6 host, 13.0 MAC, 5.8 AHB-Lite, and at most 25.7 ps at TT
and FF; insertion at SS 271.6 ps core, 259.1 host, 237.9 MAC, 257.0
AHB-Lite, and at most 176.2 ps at FF; hold buffers 1.98% at the worst scene
(shift, FF) and 2.69% for all 3,986 together, from functional paths and
macro pins; SLVT 9.7% (6,716 of 68,920).

Release run
-----------

The first two clean runs were of the first release candidate. ``make signoff`` ran from a clean checkout of commit 8748c0a with an empty
build folder (run ``eco1-clean-1``). It rebuilt release 1.0 with the routed
and trimmed DEF equal byte for byte to the working copy's (sha256
95146e0d...aa772) and the same synthesized netlist, and ended::

  SIGNOFF PASS txp: 29 passed (release 1.0, --release; record 17 of 17)
  SIGNOFF FAIL txp_eco1: 29 passed; failed: goals (ECO 1, --release)

At the release bars nothing may be open, so the open ``nets_rerouted`` goal
fails the ECO configuration there. Of release 1.0's own scripts, the
targets (35 met) and ``compare_views`` passed and ``check_view_sdc`` failed
as before. The machine was shut down before the ECO's own scripts of that
run had ended, and its log was lost with the machine, so the run's other
results are not given here and the run is repeated below.

The run was repeated as ``eco1-clean-2``: ``make signoff`` from a clean
checkout of commit f6ce0ad (code and flow of 8748c0a) with an empty build
folder, 95 minutes. Both DEFs equalled the working copy's byte for byte
(release 1.0 sha256 95146e0d...aa772, ECO 1 1c082ced...4ddd1), and so did
both synthesized netlists. It ended::

  SIGNOFF PASS txp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL txp_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
  signoff: FAIL ECO 1: sign-off
  signoff: FAIL release 1.0: view-checks
  signoff: FAIL ECO 1: eco1-equiv-rtl
  signoff: FAIL ECO 1: eco1-view-checks

The record checks passed 17 of 17 and 18 of 18 items. Release 1.0's own
scripts: equivalence EQUIVALENT, floorplan 93 of 93, scan shift 16 of 16,
reset check 2 of 2, targets 35 met, ``compare_views`` PASS,
``check_view_sdc`` FAIL (+4.887 and +13.649 ps). ECO 1's: ``eco1-equiv-rtl``
INCONCLUSIVE (exit 2, no relation between the registers found),
``eco1-equiv-synth`` and ``eco1-equiv-synthesis`` EQUIVALENT, floorplan 93 of
93, scan shift 16 of 16, reset check 2 of 2, targets 35 met,
``compare_views`` PASS, ``check_view_sdc`` FAIL (+2.402 and +11.456 ps).

The run was made again for the release as ``eco1-clean-3``: ``make
signoff`` from a clean checkout of commit 3b0e6fa (code, flow and configuration of
d0967eb) with an empty build folder, 71 minutes. Both DEFs equalled the
working copy's byte for byte (release 1.0 sha256 95146e0d...aa772, ECO 1
3f251e60...30ed1, the DEF that ``eco1-whole-7`` signed off), and so did both
synthesized netlists. It ended::

  SIGNOFF PASS txp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS txp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  signoff: FAIL release 1.0: view-checks
  signoff: FAIL ECO 1: eco1-equiv-rtl
  signoff: FAIL ECO 1: eco1-view-checks

The record checks passed 17 of 17 and 18 of 18 items. The ``lock`` check was
not applicable, because that checkout lay where no copy of the
specification's lock is beside it; in a second clean checkout beside the
lock (commit a26880e, the same locked files) ``signoff run --only lock``
passed 3 of 3 items for release 1.0 and 2 of 2 for the ECO. Release 1.0's
own scripts: equivalence EQUIVALENT, floorplan 93 of 93, scan shift 16 of
16, reset check 2 of 2, targets 35 met, ``compare_views`` PASS,
``check_view_sdc`` FAIL (+4.887 and +13.649 ps). ECO 1's: ``eco1-equiv-rtl``
INCONCLUSIVE (exit 2), ``eco1-equiv-synth`` and ``eco1-equiv-synthesis``
EQUIVALENT, floorplan 93 of 93, scan shift 16 of 16, reset check 2 of 2,
targets 35 met, ``compare_views`` PASS, ``check_view_sdc`` FAIL (+8.264 and
+14.180 ps). These are the verdicts and figures that the README states.

Not checked
-----------

* The one-step equivalence run of the routed ECO netlist against the
  patched RTL (``make eco1-equiv-rtl-direct``) ends without a proof. The
  chained run that replaced it in ``make eco1-equiv-rtl`` proves the same
  claim (Equivalence to the patched RTL, below).
* The cone comparison's own check on fresh random vectors passed on the
  first rewired edits, which the sign-off then found wrong at eight
  registers (Rerouted nets). That check is a guide for the comparison, not
  a proof; the equivalence runs of the routed netlist are the check of the
  edits, and the ECO flow does not run them itself.
* The count of rerouted nets by DEF comparison in the Rerouted nets table
  came from a scratch script, not kept.
* The decoder probe and the fetch terms for owed completions (2 cycles a
  one-beat completion, N + 1 for a payload completion of N beats, up to 6
  for a descriptor) come from probe runs outside the sign-off, which are
  not kept.
* The mutant survivors of ``eco1-whole-7`` were answered by reading the
  RTL; no shadow copy or probe run was made for them in this run.

Equivalence to the patched RTL
------------------------------

The one-step run of the routed ECO netlist against the patched RTL ends
without a proof (exit 2), and was a listed miss of ``make signoff`` until
this section's run. Register names are not the cause. The checker pairs all
17,600 register bits by name through the synthesis stages, but the last step
of that ladder runs from the patched synthesized netlist to the routed one,
which outside the changed cones keeps release 1.0's gates. That step
therefore compares two different syntheses register by register. It finds
six next-state points that differ in form (``u_fetch.cpl_mode[1:0]``,
``u_fetch.cpl_stale_inc``, ``u_decode.ready_q``,
``u_decode.cpl_data[255:254]``), which the run with free registers
(``make eco1-equiv-synth``) proves equal in use, and stops at its budget
with 76,654 points undecided. Its search without the ladder then pairs no
registers, since 2,604 clock gates and 3 scan lockup latches of the routed
netlist have no partner.

``make eco1-equiv-rtl`` now gives the checker the patched synthesized
netlist as the middle of a chain. The checker proves the link from the RTL to
that netlist by the synthesis stages, as ``make eco1-equiv-synthesis`` does,
and the link from it to the routed netlist with free registers, as ``make
eco1-equiv-synth`` does, and then accepts one certificate for the claim
from the RTL to the routed netlist. Nothing in the middle netlist or the
register pairing is taken on trust, so a wrong middle netlist can only leave
a link open. Unknown values of the RTL must match every value in the netlist
here, which is stricter than the one-step run. The assumptions are those of
every equivalence run of the project: ``scan_en`` held at 0, glitches on
clocks and resets not checked, clock gates taken as enables, the 22 macros
compared at their pins, and decap, fill and tap cells left out.

=============================  ==============================  ======  ==================
Run                            Netlist                         Result  Checker time
=============================  ==============================  ======  ==================
one step (``eco1-checks-2``)   routed, ladder alone            no      517 s, 8 threads
                                                               proof
``eco1-equiv-rtl-chained-1``   routed, chain                   proved  118 s, 4 threads
``eco1-equiv-rtl-broken-1``    routed copy, ``eco1_g_21``      no      752 s, 4 threads
                               AO221 made OA221                proof
=============================  ==============================  ======  ==================

The broken copy changes the gate that drives the D pin of
``u_decode.beat_age[0]``. The chain's second link then finds no relation
between the registers, and the run ends without a proof, which fails the
target. The checker gives no counterexample for it. ``make
eco1-equiv-rtl-direct`` keeps the one-step run. The commands, the hint lines
and the checker's messages are in ``tools/README.rst``.
