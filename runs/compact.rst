Compact derivative and release 1.4
==================================

Release 1.4 is release 1.3's function and timing on the chip's allotment of
47,870 um2: release 1.1's source (``rtl/`` with ``eco/eco1.patch``) laid out
afresh from synthesis to GDS by ``make compact`` in ``build/compact``, at
1.125 GHz with release 1.3's constraints (``CORE_PERIOD_PS`` = 888.9, so the
crossing bounds are 444.45 ps) and SLVT synchronizers (specification,
Compact derivative). Its floorplan, pins and grid are scripts of its own
(``flow/compact_floorplan.tcl``, ``flow/compact_pdn.tcl``); every other
stage is the release's script under the settings of
``flow/grade_compact.tcl``, and a last hold ECO stage
(``flow/hold_eco.tcl``) works on the trimmed database. Every run below was
made at 8 threads unless it says otherwise.

Floorplan
---------

The specification's section Compact derivative gives the derivation in full;
these are the decisions with their figures, as the floorplan script printed
them (run ``compact-1``, commit a786fa8, and every later layout):

- Outline: 624 rows and 5,050 sites, each rounded down, die 277.020 by
  172.800 um = 47,869.1 um2 (0.9 um2 under the allotment), 1.60:1. One more
  row pair gives 47,962.5 um2 and one more site 47,878.4 um2.
- Synthesis of release 1.1's source: 17,600 flops, 6,415.2 um2 at the scan
  flop's size, 40,443 other cells of 4,488.3 um2, macros 18,912.6 um2, about
  8,055 taps of 234.9 um2: starting utilization 65.4% (the floor).
- Macro arrangement: release 1.3's north row needs 269.2 um and its
  descriptor column 169 um, so the payload pairs now face each other across
  one channel a port, the descriptor macro stands alone at the west end of
  the north row, and the state and index macros stand in the south-west
  corner under it. The host and egress columns and their 14 um strips stay
  as in 1.3.
- Channels: the north row's macros, strips and gaps take 196.70 um; the
  least widths that carry each channel's facing pins on M3 and M5 at 75% of
  the tracks, with M5 over half of each flanking macro, take 57.9 um less
  the 18.06 um left over, which went to the channels in proportion to their
  pins: host 12.85 um (518 pins), descriptor 5.94 um (267), each pair
  11.88 um (534), egress 9.45 um (416). In the south band, where width is not
  short, each channel carries its pins alone: state 4.00 um (139 pins, the
  two halos), inline 14.74 um (521 pins).
- M7 bands: 473 tracks (30.272 um) each, 1,419 of 4,261 tracks (33.3%).
- Pins: 454 west pins over 168.48 um (0.371 um apart), each Ethernet port's
  72 pins over its egress macro's 28 um, the south groups in the windows of
  1.3; the order on every edge is the table's.

``doc/floorplan_compact.png`` (``make compact-picture``) shows the
floorplan with the placed cells of the final layout.

Placement and congestion
------------------------

The first layout (``compact-1``) placed with no setup miss on ideal clocks
(``wns max 0.00`` after placement repair at SS, with the scan flops and
chains, the SLVT clock gates and synchronizers, the constraints' 5% OCV
derates and 3% setup uncertainty in). The clock trees met their targets at
once (``clk_core`` 274 to 304 ps of insertion at SS, skew 30 ps; the host,
MAC and AHB trees delayed at their roots by 7, 7 and 10 cells to arrive with
the core tree in the shift mode). Global routing left 136 gcell edges over
the adjusted capacity by 138 tracks in all, each with free tracks left
(release 1.0's layout: 42 edges by 42 tracks). The route stage's congestion
report puts 55 of the 131 tracks of the final layout's excess in one
25 um square under the middle of the payload row (x 150 to 175 um, y 75 to
100 um), where the east-west traffic between the builder and the ports'
payload channels passes the row's south edge, and most of the rest along
the inline slots' tops; all of it horizontal. Detailed routing ended with
0 violations after its first optimization pass. Nothing in the reports
asked for a change of the floorplan, so none was made.

On the final grid's layout (``compact-2``) the tree builder derived the
shift-mode root delays again for this placement: ``clk_host`` 8 cells,
``clk_mac`` 6 and ``clk_ahb`` 8 (release 1.0: 7, 5 and 8), bringing each
tree's mean insertion at SS to 292.1, 289.4 and 272.1 ps against the core
tree's 281.4 ps less the 10 ps balance slack.

Power grid
----------

========================  ====================  =========================  ==========================
Grid                      Run                   Placed estimate            Sign-off (``ir``)
                                                (``make compact-drop``)
========================  ====================  =========================  ==========================
release 1.3's             ``compact-p1``        VDD 1.30%, VSS 1.78%       VDD 2.91%, VSS 3.38% FAIL
M7 5.4 um, M6 0.416 um    ``compact-grid-a``    (not run)                  VDD 1.96%, VSS 2.53%
(4 threads)
M7 5.4 um, M6 0.544 um    ``compact-grid-b``    (not run)                  VDD 1.66%, VSS 2.46%
(4 threads)
M7 5.4 um, M6 0.416 um    ``compact-2``         VDD 0.89%, VSS 1.47%       see Sign-off
(final)
========================  ====================  =========================  ==========================

``compact-p1`` (``signoff run signoff/txp_compact.toml -j 8 --only
lock,frozen,goals,layout,timing`` on the first layout, commit a786fa8) read::

  FAIL  ir           1 of 2 items passed, 758 s
        fail drop/VSS: 3.3791 % (at most 3), 23.7 mV at u_fetch.u_ram_state.u_macro (45.782, 22.944)

with VDD at 2.9053% at the same macro. The state macro lies in the
south-west corner under M7 band 0 (32.4 to 62.7 um), where no M7 strap
comes down and M6 carries the current sideways, the cause that the fast
grade met under its bands. The placed estimate read half the sign-off
figure on this outline (its M8 and M9 resistance was fitted to release 1.0's
first routed grid), so it could rank grids but not size them: the two trial
grids were laid out in scratch worktrees at 4 threads and judged by the
command's ``power`` and ``ir`` checks alone. Both fast-grade steps took
both rails under 3% with about half a point to spare; a second width step
on M6 gained 0.07 points on VSS, whose worst point had moved to the
southmost host macro outside the band, so it was not taken. The
``[power]`` feed points of ``signoff/txp_compact.toml`` are those that
``make compact-drop`` wrote for this outline (24 VDD and 15 VSS bumps, five
points each); the M9 straps did not move with the grid change, and the file
that the final layout's drop run wrote equals them.

Timing and hold
---------------

The first layout met setup by +76.5 ps and hold by +2.1 ps at sign-off
(``compact-p1``). The final grid's layout (``compact-2``, commit cf249ff)
went to a whole run, ``compact-whole-1``, which was stopped after its slack
check read::

  FAIL  slack        35 of 36 items passed, 244 s
        fail hold/shift/FF: -0.001083 ns (at least 0), host_rx_tdata[199] to u_host_rx.in_data_q[199]$_DFF_P_/D; 29 of 40269 endpoints miss, by 0.01067 ns in all

Diagnosis: in the shift mode, the input budgets count from the mean
arrival of the one scan clock, about 159 ps at FF, while the host tree,
delayed at its root by eight cells to arrive with the core tree at SS,
reaches the host port registers at about 190 ps at FF. A host input
therefore needs about 43 ps of data delay at FF, and two hold buffers gave
it 42. The trim's own measurement, one mode and corner a session, read the
same end at -0.76 ps; the route stage's repair, with both modes and both
corners in one session, had read it above its 5 ps margin, because there
the budgets took one corner's mean arrival for both. Release 1.3's layout
had the same structure with more delay on these paths.

Fix: a hold ECO stage on the trimmed database (``flow/hold_eco.tcl``, ``make
compact`` runs it), which reads the shift mode alone at FF once the wires are
extracted, as the trim's measurement does, mends every end under the 5 ps
margin and routes the touched nets again. A first version that read both
modes at FF in one session saw 2,842 ends missing, scan hops by up to 55 ps,
which neither the trim nor the command sees, and inserted 4,874 buffers; it
was dropped before any sign-off. The kept version found 301 ends under the
margin (worst -1.43 ps), inserted 258 hold buffers and resized 44 cells,
routed 610 nets again with 0 violations, and left the worst shift hold at FF
at +5.10 ps in its own timing, in 19 seconds with the GDS.

Before and after
----------------

===============================  ==================  ==================
Figure                           First layout        Release 1.4
                                 (``compact-p1``)    (see Sign-off)
===============================  ==================  ==================
grid                             release 1.3's       M7 5.4, M6 0.416
setup at SS                      +76.5 ps            +80.5 ps
hold                             +2.1 ps             +1.8 ps
power at TT                      168.05 mW           168.16 mW
drop VDD / VSS                   2.91% / 3.38%       1.96% / 2.53%
hold buffers, all                3,683 (2.50%)       4,203 (2.79%)
clk_core insertion, SS           308.5 ps            286.6 ps
SLVT share                       10.9%               9.3%
===============================  ==================  ==================

Stage times
-----------

Measured on the final layout's build (8 threads, from the stages' files):
synthesis about 7 s; floorplan and grid about 8 s; scan, global placement,
stitching and placement 15 s; clock trees 28 s; hold repair 16 s; routing
56 s; the trim's six measurements 49 s and the trim 28 s; the hold ECO 12 s;
the GDS 7 s. ``make compact`` took 3 min 23 s from the floorplan to the GDS
after the grid change, and ``make compact-floorplan`` with synthesis 14 s.
The whole sign-off run took 33 minutes (13:02 to 13:35 UTC).

Sign-off
--------

========================  ========  ===================================================
Run                       Commit    Result
========================  ========  ===================================================
``compact-p1``            a786fa8   ``--only lock,frozen,goals,layout,timing`` on the
                                    first layout (release 1.3's grid): ``ir`` FAIL
                                    (VSS 3.38%, VDD 2.91%); ``goals`` ERROR, because the
                                    bench figures are not measured without the bench;
                                    the rest passed, setup +76.5 ps, hold +2.1 ps,
                                    168.05 mW
``compact-grid-a``        trial     ``--only power,ir`` on a trial layout with M7 at
                                    5.4 um and M6 at 0.416 um (4 threads): VDD 1.96%,
                                    VSS 2.53%, taken
``compact-grid-b``        trial     the same with M6 at 0.544 um: VDD 1.66%, VSS 2.46%
``compact-whole-1``       cf249ff   whole run with ``--record`` on the final grid's
                                    layout, stopped by hand after ``slack`` failed hold
                                    in shift at FF (-1.1 ps, 29 ends); no figure was
                                    recorded
``compact-whole-2``       e87e782   whole run with ``--record``: SIGNOFF PASS
                                    txp_compact, 29 passed
========================  ========  ===================================================

``compact-whole-2`` (``signoff run signoff/txp_compact.toml -j 8 --record``,
both modes, SS, TT and FF, on the routed DEF of sha256 bf3800fd...) ended::

  PASS  frozen       2 of 2 items passed, 166 s
  PASS  slack        36 of 36 items passed, 219 s
  PASS  ir           2 of 2 items passed, 1528 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: bench_completion_cycles=38 bench_inline_cycles=9 bench_egress_gbps=97.52 synth_cells=58043 die_area_um2=47869 core_area_um2=45944 cell_area_um2=12265 wire_length_um=7.7176e+05 power_mw=168.16 period_ns=0.8889 setup_slack_ns=0.08049 hold_slack_ns=0.0018 timed_endpoints=81482 exceptions=26 excepted_endpoints=744 max_delays_ns=3.3334
  SIGNOFF PASS txp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table kept ports and pin order with 0 changes against release
1.3's routed DEF; the goals were the die area (47,869 um2, at most 47,870)
and the bench's egress (97.52 Gb/s) and inline latency (9 cycles). Setup
was +80.5 ps at SS (``u_fetch.desc_q[0]`` to ``u_fetch.prep_addr[63]``),
hold +1.8 ps at FF in both modes (``u_decode.cpl_data[70]`` to the
descriptor macro's ``wd_in[70]``), the drop 1.9644% on VDD at the state
macro and 2.5277% on VSS at the southmost host macro, mutants 27 of 30 and
16 of 20, coverage 98.74% of lines and 97.94% of branches, LVS 0 opens in
74,793 nets, and the DRC deck found no violation on the 101 of 504 windows
that the command drew (116,785 markers in the 15 rules that stock blocks
break too, not judged). Placed cells: 70,878, of 57,990 logic cells.

Own checks
----------

On the final layout in the working copy (run ``compact-checks-1``, commit
e87e782 with the working copy's check scripts):

- ``make compact-floorplan-check``: 99 passed, 0 failed with the abstract
  (die 47,869.1 um2 within 47,870 by the locked limits; 624 rows; starting
  utilization 64.7% on the routed layout against the specification's floor
  of 65.4% within 2 points, 65.5% in ``scripts/targets`` at the floorplan;
  pin order as the table on every edge; M7 bands 33.3%; no supply via from
  M6 to M8 inside a band, 4,158 outside; 16 chains of 1,100 flops). Its
  probes: the check fails on a copy of the placed layout one row taller
  (die area 47,943.9 um2 and 625 rows) and on a copy with one via between
  M7 and M8 moved into band 1.
- ``make compact-targets``: 35 met. Skew at most 26.3 ps and insertion at
  most 286.6 ps at SS in every domain; hold buffers 2.20% of cell area at
  the worst scene (shift, FF) and 2.79% for all 4,203, by cause 13.7 um2 at
  macro pins, 328.0 um2 on functional paths and none on domain hops; SLVT
  9.3%.
- ``make compact-scan-sim``: 16 of 16 chains shift 1,100 flops each as
  listed, on the routed netlist.
- ``make compact-xprop``: 3,064 checks, no unknown value, on the routed
  netlist.
- ``make compact-equiv``: the routed netlist EQUIVALENT to release 1.1's
  patched RTL.
- ``make compact-crossing-bounds``: 8 bounds within their limits at
  444.45 ps.
- ``make compact-view-checks``: ``compare_views`` and ``check_view_sdc``
  PASS (33 figures, none off by more than 1 ps).
- ``make compact-mtbf`` (run ``compact-mtbf-1``, on ``compact-whole-2``'s
  timing): every domain over the target of 3.2e11 s at SS and TT (8 of 8).
  At SS, with every writer at its full clock rate, the synchronizers into
  ``clk_core`` fail once in 1.8e23 s (release 1.3: 7.3e21 s), into
  ``clk_host`` once in 9.5e28 s, into ``clk_ahb`` once in 6.6e70 s and into
  ``clk_mac`` once in 1.1e92 s; the smallest resolution time into
  ``clk_core`` is 711.3 ps (``u_host_rx.u_sync_to_core``). The smallest
  flush flag slack is 617.3 ps (``egress2.core_to_mac``).

Releases 1.0 to 1.3 kept
------------------------

``make signoff`` compares the rebuilt routed DEFs of releases 1.0 to 1.3
with the checksums that their releases signed off
(``runs/released_defs.sha256``: 95146e0d..., 3f251e60..., bee5dbd9...,
5df5b633...) before any sign-off run, and lists a miss on a difference. The
comparison was seen to fail on a copy of the list with one digit of release
1.0's checksum changed (``build/txp/trim/txp.def: FAILED``, exit 1), and to
pass on the list itself in the working copy.

From a clean checkout
---------------------

``make signoff`` ran once, uninterrupted, in a fresh clone of commit
a9d2ef4 beside the lock with an empty build folder (run
``compact-clean-1``, 13:35 to 16:10 UTC, 2 hours 35 minutes, exit 0,
``signoff: every step passed``). The checksum step read ``OK`` for all four
released DEFs; release 1.4's routed DEF came out as bf3800fd..., the DEF of
``compact-whole-2``, and its synthesized netlist as the working copy's
(51a5c95d...). At the release bars the command passed all five
configurations (txp 29 passed; txp_eco1, txp_fast, txp_eco2 and
txp_compact 30 passed each, lock and record passing in each; txp_compact
frozen 2 of 2 and goals 3 of 3). Every own script passed on all five
layouts; on release 1.4 the floorplan check passed 100 of 100 and its two
probes failed as they must, and ``compact-mtbf`` gave the figures of
``compact-mtbf-1``. CI (``ci-clone-5``) ran beside its first 13 minutes.

What was not checked
--------------------

- The SRAMs have typical views only and assumed powers, so every timing,
  power and drop figure that touches them is an estimate.
- The trial grids were laid out at 4 threads, so their layouts are not
  release 1.4's; only their drop figures were used.
- The placed drop estimate was not fitted again to this outline; it ranks
  grids, and the grid was sized by the sign-off analysis.
- A chip-level route over the abstract and a chip-level drop analysis with
  the chip's real bumps were not run. The bump arrays are the release's plan
  placed again on the new outline, not the chip's.
- The channel widths rest on a track count that credits M5 over half of
  each flanking macro in the north row; the route shows they suffice, but no
  narrower or wider channel was laid out to find the margin.
- The hold ECO reads the shift mode alone; the functional mode's hold at FF
  was +6.6 ps at sign-off before it and was judged again only by the whole
  run after it.
