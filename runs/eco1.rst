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
are those of the final run of the ECO layout on commit 8748c0a
(``make finish`` and ``make eco1`` on an empty build folder, 2026-12-22).

=========  ======  ==========================================================
Step       Time    What it did
=========  ======  ==========================================================
synthesis  13 s    the patched RTL with the same synthesis script: 58,279
                   cells, 17,600 registers (release 1.0: 57,052 and 17,333)
cones      12 s    918 cone gates, 267 registers and 45 clock gates to add,
                   417 gates to remove, 728 pins to reconnect; the edited
                   netlist equals the patched one at every register and
                   output on two fresh vector sets
edit       3 s     the edits on the routed database, fill removed
place      30 s    1,230 new cells legalized with every kept cell locked,
                   4.4 um from their starts on average and 22.9 um at most;
                   267 scan flops stitched into the 16 chains (lengths 1,084
                   to 1,102, 1.6% spread, 6,214 um of new hops); 45 clock
                   gates on 45 leaf nets of the core tree, 24.4 um from their
                   leaves at most; 312 scan enable pins on 20 new buffers;
                   repair of slew and load on the nets of the change, 227
                   buffers
route      52 s    the wires of 2,676 nets whose pins changed taken off and
                   routed again, 0 violations
repair     70 s    setup, hold, slew and load on extracted wires with kept
                   cells locked: 257 buffers, 0 violations
fill       23 s    fill cells, reports
=========  ======  ==========================================================

The times are the steps' own. Each step also spends about 10 s reading the
design, and ``make eco1`` takes about three minutes from the synthesized
netlist to the GDS.

A new register is clocked through one of the 45 new clock gates, as the
patched decoder's clock gate wrappers give, and each gate hangs on the
nearest leaf buffer of the core tree that clocks sinks of the same kind and
has room below the tree's cluster size of 16. Each new register is a scan
flop in the release's chains, ahead of the nearest flop of its own clock
domain.

Two faults of the first partial sign-off of this layout were mended in the
flow. With 48 scan enable pins to a buffer and the new clock gates' test
enables left on the release's scan enable nets, the slew at 82 new pins was
0.404 ns against 0.32. The timer treats ``scan_en`` as a constant, so no
repair saw it. Every new scan enable pin now hangs on one of 20 buffers of
its own, 16 pins at most, and the fill step measures the slew with the case
analysis lifted (158.8 ps at most). Behind the new ICGx1 gates the clock slew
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

The sign-off command counts 4,616 rerouted nets against the goal of 3,000
that the specification set from the patch's size before the first layout.
A comparison of the two DEFs gives the parts: 1,736 new nets, 418 nets that
the removed gates leave, 1,207 kept nets whose pins changed and about 1,250
kept nets with their pins unchanged whose wiring the router moved aside. The
derivation of the goal left out the second and the last part. The goal
stands as written and is listed as open (``signoff/pending``).

One trial routed only the nets whose pins changed and held every other
net's wiring as special wires in a session of its own, splicing the new
wiring into the design. On the same placement the route step then counted
3,433 nets in the flow's own count, against 3,893 with the incremental
route. The held wiring made the new nets detour, so the repair started at
-208 ps of setup slack against -83 ps, added 543 cells against 350, changed
the pins of 1,625 nets, and the layout ended at -37.9 ps with 2,006 cells
added and 4,513 nets in the flow's count. The flow keeps the incremental
route, whose repair also meets ``cells_added``.

Trial of a smaller layout (run ``eco1-trial-1``, not released)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the patch's cone gates were copies of logic that had not changed.
The decode registers (``beat_*``) keep their data in the patched RTL, but
the patched synthesis builds their data multiplexers on a new select, so the
cone comparison copied 256 AO32 gates and removed the old AO22 gates with
their select buffers, touching the data nets on both sides. The rewiring
trial (``scripts/eco_cones --rewire``) instead gives a changed register's
old data gate new input connections where some choice of the new gate's
input nets makes it compute the new data net, with the fewest changed pins,
when the register alone loads that gate through buffers that nothing else
loads. The second trial change (``ECO1_SCAN_ANCHORS=chain`` in
``flow/eco1_place.tcl``) gives each scan chain one anchor, the flop of the
new flops' domain nearest their centre, so that each chain takes its new
flops as one group and only one kept scan link a chain changes. ``make
eco1-trial`` runs both into ``build/eco1t`` up to the route step, and
``ECO1_SCAN_ANCHORS=chain make eco1-fill ECO1_EDITS=build/eco1t/cones/edits.tcl
ECO1_LAYOUT=build/eco1t`` finishes it. The released flow
is unchanged: without the two settings ``scripts/eco_cones`` wrote the same
``edits.tcl`` byte for byte, and the place step the same chain list.

================================  =============  ===============
Figure                            Release 1.1    eco1-trial-1
================================  =============  ===============
cone gates added                  918            617
gates removed                     417            95
new nets (cone comparison)        1,232          931
nets removed                      418            96
kept nets touched by the edits    980            396
old data gates given new inputs   0              307
new chain hops                    6,214 um       2,161 um
nets touched after placement      2,676          1,596
cells added / removed / resized   1,735 / 418 /  1,241 / 96 /
                                  181            100
nets rerouted, flow's count       3,998          2,787
setup / hold, func, flow's timer  +28.4 / +5.1   +13.9 / +5.1 ps
                                  ps
``nets_rerouted``, sign-off       4,616          3,018
================================  =============  ===============

The cone comparison checked the trial's edits against the patched netlist
on two fresh vector sets after two rounds of counterexamples (the first
rewiring of ``beat_user`` was told apart). The sign-off figure is from a
``--only frozen`` run on a scratch copy of the configuration that names the
trial's DEF; that run failed ``placement`` and ``listed`` because the
``[frozen]`` exceptions still name release 1.1's removed gates, and it gave
``nets_rerouted`` 3,018, 18 over the goal. No other check was run on the
trial: not equivalence, timing at sign-off, the bench, scan shift or the
views. The repair step added 121 cells and rerouted 752 nets of the trial,
and the 20 new scan enable buffers each tap a net of their own; both are
where the next trial looks for the last nets.

Sign-off
--------

Four whole runs of the ECO configuration were started. ``eco1-whole-1``, on
the layout before the clock gate rename, failed ``equiv`` alone (46 minutes).
``eco1-whole-2`` was stopped by the machine's out-of-memory killer 30 minutes
in, with three sign-off runs at once, and ``eco1-whole-3`` by a machine
shutdown; neither gave a verdict. The whole run ``eco1-whole-4`` (``signoff
run signoff/txp_eco1.toml -j 6 --record``, both modes, SS, TT and FF, on the
layout of commit 8748c0a) took 60 minutes and ended::

  OPEN  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 4616 (at most 3000) [open: ...]
  SIGNOFF OPEN txp_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Its record check wrote the 16 main figures to ``runs/signoff.csv``, equal to
those of ``eco1-whole-1``. The one open item is the ``nets_rerouted`` goal
(above), which is not a fault of the command, so release 1.1 is not signed
off.

The ``[frozen]`` table starts from the routed release 1.0 DEF and keeps
ports, pins, pin order, outline, clock tree and placement, and all six
passed with 0 changes, and no ``except`` name matched no change. Its
exceptions are the patch's cells: the 45 new clock gates
(``eco1_clockgate_*``), the 267 registers of the held entry
(``u_decode.held_*``), the 417 removed gates by name, and the renamed kept
gate with its old name and the root buffer of its tree, whose note names its
driver. Every other cell of release 1.0 is where it was, with its master or a
threshold flavour of it.

Figures of ``eco1-whole-4`` against release 1.0's whole run
``signoff-whole-3``:

================================  ==================  ==================
Figure                            1.0                 1.1
================================  ==================  ==================
Verdict                           PASS, 28 checks     OPEN on one goal,
                                                      28 passed
Setup, func SS / TT / FF          +113.5 / +325.5 /   +46.6 / +284.8 /
                                  +368.3 ps           +367.2 ps
Hold, func SS / TT / FF           +22.8 / +13.0 /     +24.6 / +14.6 /
                                  +2.9 ps             +2.9 ps
Port skew host / MAC / AHB (SS)   6.1 / 3.5 / 3.9 ps  6.2 / 3.5 / 3.9 ps
Clock slew (TT)                   31.9 ps             37.9 ps
IR drop VDD / VSS                 2.50% / 2.64%       2.50% / 2.65%
Power (TT, workload)              167.3 mW            168.4 mW
Cell area                         11,977.2 um2        12,164.9 um2
Synthesized cells (synth_cells)   57,030              58,257
Placed cells                      68,684              70,001
LVS                               0 opens in 72,678   0 opens in 73,996
                                  nets                nets
Equivalence to synthesis          17,335 registers    17,601 registers
RTL: proved / random              17,202 / 131        17,470 / 130
Coverage, lines / branches        99.17% / 98.15%     98.74% / 97.94%
Mutants, all / control            27/30, 15/20        27/30, 16/20
Wire length                       753,280 um          877,933 um
``bench_completion_cycles``       (not measured)      38
================================  ==================  ==================

The worst setup path of 1.1 runs from the fetch's ``out_payload`` register
to the decoder's ``beat_data[204]``, a path of the change, with 46.6 ps to
spare. Wire lengths are the sign-off command's ``wire_length_um`` (the
router's own count gives 754,088 and 878,900 um).

The survivors of ``eco1-whole-4``'s mutant draw are mutants 6, 8, 11, 91,
98, 107 and 109, the same seven as in the earlier draw on the patched RTL
(run ``mut2``), and the specification (Verification) gives a reason for
each, found on the patched RTL.

The project's own scripts on the same layout (run ``eco1-checks``, the
working copy at commit 8748c0a):

===============================  =============================================
Step                             Result
===============================  =============================================
``make eco1-views``              views written; ``describe_scan: PASS``
``make eco1-equiv-synthesis``    EQUIVALENT (exit 0), 24 s
``make eco1-equiv-synth``        EQUIVALENT (exit 0), 101 s
``make eco1-floorplan-check``    93 passed, 0 failed
``make eco1-scan-sim``           16 passed, 0 failed (chains of 1,084 to
                                 1,102 flops)
``make eco1-xprop``              2 passed, 0 failed
``make eco1-targets``            35 met, 0 missed
``make eco1-view-checks``        ``compare_views: PASS`` (72 arcs, none over
                                 3 ps); ``check_view_sdc: FAIL`` (func worst
                                 setup +2.402 ps, shift worst hold +11.456 ps
                                 in the fresh session), a listed miss
===============================  =============================================

``make eco1-equiv-rtl`` was not run in ``eco1-checks``; it ran in the clean
checkout's ``make signoff`` below (``eco1-clean-2``).

Layout targets of the ECO layout (``eco1-checks``): clock skew at SS
36.8 ps core, 11.6 host, 13.0 MAC, 5.8 AHB-Lite; insertion at SS 278.7 ps
core, 259.1 host, 237.9 MAC, 257.0 AHB-Lite; hold buffers 1.99% at the worst
scene (shift, FF) and 2.70% for all 4,025 together, from functional paths
and macro pins; SLVT 9.9% (6,875 of 69,300).

Release run
-----------

``make signoff`` ran from a clean checkout of commit 8748c0a with an empty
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
These are the verdicts and figures that the README states.

Not checked
-----------

* The direct equivalence run of the routed ECO netlist against the patched
  RTL (``make eco1-equiv-rtl``) ends without a proof. The two steps that it
  spans are proved: the routed netlist equals the patched synthesized
  netlist (``make eco1-equiv-synth``), and that netlist equals the patched
  RTL (``make eco1-equiv-synthesis``). The sign-off command's ``equiv`` and
  ``rtl`` checks pass.
* The ``nets_rerouted`` goal is missed (above).
* The wiring of the ECO layout is 16% longer than the release's (878,900
  against 754,088 um in the router's count): 100,543 um on the 1,736 new
  nets and 29,074 um more on kept nets, mostly nets of the old decoder that
  gained a load in the new cones, some 140 um away. Timing closes with it,
  and a placement of the new cones nearer their loads was not tried.
* The decoder probe and the fetch terms for owed completions (2 cycles a
  one-beat completion, N + 1 for a payload completion of N beats, up to 6
  for a descriptor) come from probe runs outside the sign-off, which are
  not kept.
