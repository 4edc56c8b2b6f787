Crossings of the fast grade
===========================

Every pointer crossing sends a Gray pointer and a flush flag through the
same two-flop synchronizer (``sync_cell``), and the crossings are bounded
by ``set_max_delay -ignore_clock_latency`` with the hold check cut. In a
side's own reset the flag rises at the first edge of the synchronized reset
(edge k) and the pointer is cleared at edge k + 1 (``if (wr_clear ||
(rst_core && wr_flush))`` in ``egress_port``, and alike in the others), so
the flag leads the clear by one writer cycle. A side that
follows the other side's flag clears its pointer only after its hold count.
The reader must see the flag no later than the cleared pointer, and the bits
of one pointer must never be two Gray steps apart when they are sampled.

Releases 1.0 and 1.1 bound every crossing to one core period (888.9 ps). The
fast grade (release 1.2, release 1.1's function at 0.750 ns) bounds its
crossings to half its core period (375 ps) and its reset ports to one
period, from ``CORE_PERIOD_PS`` in ``constraints/func.sdc`` and
``constraints/shift.sdc``. Half the period is taken because the spread at
the reader counts the skew of the launching tree and that of the capturing
tree. The grade also swaps all 196 synchronizer flops (the ``stage1_q`` and
``stage2_q`` flops of every ``u_sync_*`` and ``u_rst_*``) to
``SDFHx1_ASAP7_75t_SL`` at placement and marks them dont_touch
(``sync_flavour`` in ``flow/grade_fast.tcl``, applied in ``flow/place.tcl``).

This record answers whether release 1.1 can see a cleared pointer before the
flag, measures the same on the grade's final layout, gives the margins at both
periods and the synchronizers' failure rates, and adds a check of the bounds.
ECO 1 does not touch the crossings, so release 1.1's crossings are those of
``rtl/``. The runs below were made at commits ``8d93b2f`` and ``61cd8a4``,
which differ only in the Makefile's sign-off target, with the versions of
``scripts/sync_tau``, ``scripts/crossing_lead`` and
``scripts/crossing_lead.tcl`` that this record comes with.

Release 1.1 by its constraints
------------------------------

By the constraints alone, yes. The flag's path may take the whole bound
(888.9 ps), so it reaches the reader's first stage at k + 888.9 ps. The
cleared pointer leaves one core period later, at k + 888.9 ps, and its path
has no lower bound because hold is cut. The bound also ignores clock
latency, so the pointer flop may be clocked up to the tree's 80 ps of skew
earlier than the flag flop. The cleared pointer can therefore reach the
first stage up to 80 ps before the flag. A reader edge between the two takes
the cleared pointer, or a mix of old and cleared bits, with the flag still
low. The second stage shows that pair for exactly one reader cycle, and the
flag in the next, since the flag trails by far less than a reader period.

Each crossing's reader does the following in that cycle (read from the RTL):

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - Crossing
     - Flag and pointer
     - Margin by the bounds, ps
     - Reader in the cycle with the cleared pointer and no flag
   * - egress, core to MAC
     - ``wr_flush``, write pointer
     - 888.9 - 888.9 = 0
     - If it had caught up, it fetches one word past the written ones (a
       word of the previous lap) and moves its read pointer past the writer's.
       The next cycle the flag stops ``send`` and raises ``abort``, so the word
       never reaches ``eth_txd`` and the sent pointer does not move. The read
       pointer is cleared in the reader's flush. Nothing is seen outside.
   * - request, core to host
     - ``wr_flush`` and ``core_down_q`` (both from edge k), write pointer
     - 0
     - If every request had been loaded, it loads the entry at its read
       index, the request written four requests earlier, and offers it on
       ``host_req_tvalid``. The offer stays up through the core reset until
       the controller takes it, as the specification requires of an offered
       request. The controller then performs a duplicate read. Its beats are
       counted as owed and discarded after the reset.
   * - inbound, core to host (read pointer)
     - ``rd_flush``, ``core_down_q``, ``core_reset_q``, read pointer
     - 0
     - Nothing. The writer's room count uses a registered copy of the read
       pointer, which is wrong only in the cycle in which the flags already
       hold ``host_rx_tready`` low and block the write.
   * - inbound, host to core
     - ``wr_flush``, write pointer
     - 1000 - 888.9 = 111.1
     - It reads one entry into its output register. The next cycle the flag
       blocks the output (``rx_valid`` low) and drops the entry, so the entry
       is never offered.
   * - request, host to core (read pointer)
     - ``rd_flush``, read pointer
     - 111.1
     - Its full flag may be wrong for a cycle and it may accept one request
       into a crossing that is being flushed. That request is lost with the
       others in the crossing, as one accepted just before the flag would be.
   * - egress, MAC to core (sent pointer)
     - ``rd_flush``, sent pointer
     - 9 x 2560 - 888.9 = 22,151
     - Not reachable. The sent pointer is cleared only at the end of the MAC
       side's hold of 8 cycles.
   * - register handshake
     - none
     - not applicable
     - Request and acknowledge are levels without a pointer. A core reset
       drops ``ack_q`` and raises ``core_down_q`` at the same edge, and the
       AHB side tests ``core_down_ahb`` first.

The 111.1 ps of the host-to-core directions do not cover the capture window,
the host clock's jitter and both trees' skew either (see the margins below),
so by the constraints those readers can also see the cleared pointer first,
with the harmless effects above. The one outcome that reaches a port is the
duplicate read request of the request crossing, which is listed as a
weakness of release 1.1.

Release 1.1 as laid out
-----------------------

No. On the routed layout of sign-off run ``eco1-whole-7``
(``build/signoff/eco1_whole7``: ``layout/final.odb`` and the SS, FF and TT
SPEF), ``scripts/crossing_lead`` times each flag path and each pointer bit in
one OpenROAD session a corner (``scripts/crossing_lead.tcl``). The sessions
create the four clocks only, at the periods and setup uncertainties of the
run's own functional constraints (``timing/func/SS/effective.sdc``), with
propagated clocks, the functional mode's derates and ``scan_en`` at 0, so
that the crossings keep their hold checks. The flag's path is its latest
rising edge at SS and the pointer's is the earliest falling edge of any bit
at FF, each measured from its own launch clock pin. The launch skew is the
pointer flop's clock arrival less the flag flop's, early for the pointer and
late for the flag, at the worst corner. The capture skew is the same
difference at the two first stages, late for the pointer and early for the
flag. The margin is one writer lead less the flag's path plus the pointer's
path plus the launch skew, and the slack also takes off the capture skew, the
first stage's setup and hold as timed (the window) and the writer's setup
uncertainty as its jitter.

Run ``crossings-lead-eco1`` (``build/crossings/lead_eco1``) gives the same
figures, to the tenth of a picosecond, as the first run of the script on this
layout (``build/crossings/lead``). Figures in ps, from ``summary.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 9 9 9 9 9 9

   * - Crossing
     - Lead
     - Flag SS
     - Pointer FF
     - Launch skew
     - Margin
     - Capture skew
     - Window
     - Slack
   * - egress 0, core to MAC
     - 888.9
     - 167.2
     - 50.8
     - -33.6
     - 738.9
     - 31.7
     - 46.4
     - 633.8
   * - egress 1, core to MAC
     - 888.9
     - 163.9
     - 49.7
     - -31.7
     - 743.0
     - 31.9
     - 46.8
     - 637.3
   * - egress 2, core to MAC
     - 888.9
     - 153.2
     - 50.3
     - -32.2
     - 753.8
     - 31.9
     - 45.1
     - 649.8
   * - egress 3, core to MAC
     - 888.9
     - 153.0
     - 50.8
     - -32.5
     - 754.2
     - 31.8
     - 46.8
     - 648.6
   * - request, core to host
     - 888.9
     - 161.7
     - 51.1
     - -37.6
     - 740.7
     - 30.9
     - 48.7
     - 634.1
   * - inbound, core to host
     - 888.9
     - 195.3
     - 49.6
     - -38.3
     - 704.9
     - 34.1
     - 44.4
     - 599.4
   * - inbound, host to core
     - 1000.0
     - 167.7
     - 44.4
     - -34.6
     - 842.1
     - 39.0
     - 46.0
     - 727.1
   * - request, host to core
     - 1000.0
     - 153.5
     - 49.3
     - -36.1
     - 859.7
     - 34.5
     - 44.8
     - 750.4
   * - egress 0 to 3, MAC to core
     - 23,040
     - 174.8 at most
     - 58.1 at least
     - -38.5 at least
     - 22,889.3 at least
     - 36.8 at most
     - 55.4 at most
     - 22,721.1 at least

The smallest margin is 704.9 ps, and the smallest slack 599.4 ps, both at the
inbound crossing's read pointer toward the host. The request crossing's
flag toward the host, whose late arrival is the one that reaches a port,
leads by 740.7 ps. The Gray margin (the latest edge of any pointer bit at SS
against the earliest at FF, one writer period apart) is at least 757.0 ps,
with 655.4 ps of slack at egress 0. The run ends with::

  crossing_lead: smallest flag slack 599.4 ps at host_rx.core_to_host
  crossing_lead: smallest Gray slack 655.4 ps at egress0.core_to_mac
  crossing_lead: PASS

The grade as laid out
---------------------

The grade's final layout is ``build/fast/trim/txp.def`` (sha256
``bee5dbd9e534ab7f...``). Sign-off run ``fast-p3`` (``build/signoff/fast_p3``)
extracted it and passed its frozen, parasitics, electrical, corners and slack
checks before it was stopped. Its ``layout/final.def`` has the same sha256.
Every one of the 196 synchronizer flops in ``build/fast/trim/txp.v`` and in the
run's ``layout/final.v`` is ``SDFHx1_ASAP7_75t_SL``, so no other size needs a
metastability fit.

Run ``crossings-lead-fast`` (``scripts/crossing_lead --run
build/signoff/fast_p3``, folder ``build/crossings/lead_fast``) reads from the
run's constraints a core period of 750 ps with 22.5 ps of setup uncertainty
and a bound of 375 ps on all six crossings that touch ``clk_core``. The
longest flag or pointer path at SS is 223.7 ps (egress 2, MAC to core), so
every crossing keeps at least 151.3 ps under its bound. The flag lead at
0.750 ns, in ps:

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 9 9 9 9 9 9

   * - Crossing
     - Lead
     - Flag SS
     - Pointer FF
     - Launch skew
     - Margin
     - Capture skew
     - Window
     - Slack
   * - egress 0, core to MAC
     - 750.0
     - 141.0
     - 47.5
     - -47.8
     - 608.7
     - 39.9
     - 32.3
     - 514.0
   * - egress 1, core to MAC
     - 750.0
     - 126.5
     - 45.4
     - -38.3
     - 630.6
     - 38.5
     - 32.6
     - 537.0
   * - egress 2, core to MAC
     - 750.0
     - 133.3
     - 47.0
     - -49.0
     - 614.7
     - 38.7
     - 32.3
     - 521.2
   * - egress 3, core to MAC
     - 750.0
     - 149.1
     - 47.9
     - -51.3
     - 597.5
     - 38.7
     - 32.1
     - 504.2
   * - request, core to host
     - 750.0
     - 163.8
     - 50.9
     - -31.7
     - 605.4
     - 39.8
     - 32.7
     - 510.4
   * - inbound, core to host
     - 750.0
     - 167.1
     - 49.3
     - -42.1
     - 590.1
     - 41.6
     - 35.9
     - 490.1
   * - inbound, host to core
     - 1000.0
     - 202.0
     - 58.9
     - -44.9
     - 812.0
     - 53.7
     - 27.7
     - 700.6
   * - request, host to core
     - 1000.0
     - 174.2
     - 75.0
     - -37.6
     - 863.2
     - 42.0
     - 28.2
     - 763.0
   * - egress 0 to 3, MAC to core
     - 23,040
     - 223.7 at most
     - 60.7 at least
     - -43.9 at least
     - 22,850.4 at least
     - 44.3 at most
     - 28.9 at most
     - 22,701.5 at least

The Gray spread of the same run, with the jitter taken off as above:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Crossing
     - Writer period, ps
     - Gray margin, ps
     - Capture skew, ps
     - Window, ps
     - Gray slack, ps
   * - egress 0, core to MAC
     - 750
     - 616.6
     - 40.3
     - 30.0
     - 523.8
   * - egress 1, core to MAC
     - 750
     - 613.8
     - 38.7
     - 29.8
     - 522.8
   * - egress 2, core to MAC
     - 750
     - 609.9
     - 38.9
     - 31.2
     - 517.3
   * - egress 3, core to MAC
     - 750
     - 612.5
     - 39.4
     - 29.7
     - 520.9
   * - request, core to host
     - 750
     - 621.7
     - 39.7
     - 30.6
     - 528.9
   * - inbound, core to host
     - 750
     - 618.2
     - 41.1
     - 30.1
     - 524.5
   * - inbound, host to core
     - 1000
     - 838.3
     - 42.8
     - 29.0
     - 736.5
   * - request, host to core
     - 1000
     - 829.1
     - 42.2
     - 28.2
     - 728.7
   * - egress 0 to 3, MAC to core
     - 2560
     - 2378.3 at least
     - 55.3 at most
     - 28.8 at most
     - 2217.2 at least

The run ends with::

  crossing_lead: smallest flag slack 490.1 ps at host_rx.core_to_host
  crossing_lead: smallest Gray slack 517.3 ps at egress2.core_to_mac
  crossing_lead: PASS

The grade's layout thus keeps the flag ahead of the cleared pointer, and the
Gray bits within one step, by 490 ps or more. The launch and capture skews
reach 51.3 and 55.3 ps, more than release 1.1's 38.5 and 40.7 ps, and the
SLVT first stages narrow the timed window from 44 to 55 ps on release 1.1 to
28 to 36 ps.

Margins by the bounds
---------------------

With a bound B, the bits of one Gray step land within B of their edge and
the next step leaves one writer period T later, so the Gray margin is T - B.
The flag's lead margin is its lead less B. Both must cover the first stage's
capture window, the writer's jitter, and the skew of the launching tree and
of the capturing tree, none of which the bound counts.

The capture window comes from the kit's Liberty, the unconditional
``setup_rising`` and ``hold_rising`` tables of D, at the slews seen at SS. For
the releases (``asap7sc7p5t_SEQ_RVT_SS_nldm_220123``, cell
``SDFHx1_ASAP7_75t_R``) the slews seen on release 1.1's layout reach 84 ps at
D and 20 ps at the clock pins, and at the table's points for D 5 to 80 ps and
clock 10 to 20 ps the setup is at most 53.8 ps (D rising) and the hold at most
7.4 ps (D falling), a window of 61.2 ps. Every first stage of the routed
release 1.1 netlist is that cell. Of its second stages one is
``SDFHx1_ASAP7_75t_L`` (``u_host_rx.u_sync_to_core``, bit 8) and that of
``u_rst_core`` is ``SDFHx3_ASAP7_75t_SL``. For the grade
(``asap7sc7p5t_SEQ_SLVT_SS_nldm_220123``, cell ``SDFHx1_ASAP7_75t_SL``),
interpolated over the slews seen on the grade's layout (D 10.4 to 101.5 ps,
clock 14.0 to 21.9 ps), the setup is at most 29.4 ps (D rising) and the hold
at most 9.5 ps (D falling), a window of 39.0 ps. The jitter is the writer's
setup uncertainty (core 27.0 ps for the releases and 22.5 ps for the grade,
host 30, MAC 77). The skews are taken two ways: as measured on each layout
(launch and capture together, 79.2 ps on release 1.1 and 106.6 ps on the
grade), and at the specification's limit of 80 ps for each of the two trees
(160 ps).

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 14 16 22

   * - Direction, writer period
     - Bound B, ps
     - Gray margin T - B, ps
     - Flag lead margin, ps
     - Needed, ps (measured skews / 80 ps limits)
     - Holds
   * - core to MAC and core to host, 888.9
     - 888.9 (releases)
     - 0
     - 0
     - 167.4 / 248.2
     - no by the bounds; on 1.1's layout by 599.4 or more
   * - core to MAC and core to host, 750
     - 888.9 (the releases' SDC at the grade's period)
     - -138.9
     - -138.9
     - 168.1 / 221.5
     - no
   * - core to MAC and core to host, 750
     - 562.5 (three quarters of the period)
     - 187.5
     - 187.5
     - 168.1 / 221.5
     - with the grade's skews by 19.4; not with the limits, short by 34.0
   * - core to MAC and core to host, 750
     - 375 (grade)
     - 375
     - 375
     - 168.1 / 221.5
     - yes, by 153.5 with the limits; on the grade's layout by 490.1 or more
   * - host to core, 1000
     - 888.9 (releases)
     - 111.1
     - 111.1
     - 170.4 / 251.2
     - no by the bounds; on 1.1's layout by 727.1 or more
   * - host to core, 1000
     - 375 (grade)
     - 625
     - 625
     - 175.6 / 229.0
     - yes, by 396.0 with the limits; on the grade's layout by 700.6 or more
   * - MAC to core, 2560
     - 888.9 / 375
     - 1671.1 / 2185
     - 22,151.1 / 22,665 (lead of 9 MAC cycles)
     - 217.4 / 298.2 and 222.6 / 276.0
     - yes
   * - AHB to core, request level, 2000
     - 888.9 / 375
     - not a pointer
     - not a flag
     - 
     - yes: the fields are taken two core cycles after the request's first
       stage, margin 2 x 888.9 - 888.9 = 888.9 and 2 x 750 - 375 = 1125
   * - core to AHB, acknowledge, 888.9 or 750
     - 888.9 / 375
     - not a pointer
     - not a flag
     - 
     - yes: the read data are taken two AHB cycles after the acknowledge's
       first stage, margin 3111.1 and 3625

Data read behind a pointer (request entries, egress control bits, the
two-clock macros' contents) is written at the pointer's own edge and read two
reader cycles after the pointer's first stage, with a margin of two reader
periods less the bound.

Three quarters of the period would hold only while both trees keep their
skews well inside the limits. At half the period the grade's bounds prove
the order of flag and pointer, and the spread of a Gray step, with both trees
at their 80 ps limits. On the grade's layout, whose crossing paths are far
shorter than the bound, the smallest slack is 490.1 ps.

Metastability
-------------

The kit gives no tau or T0, so ``scripts/sync_tau`` derives them with ngspice
on the kit's extracted netlist of the cell (``asap7sc7p5t_28_R.sp`` for RVT,
``asap7sc7p5t_28_SL.sp`` for SLVT, chosen by the cell's suffix) and its
BSIM-CMG models, at the corners of the Liberty (SS 0.63 V and 100 C, TT
0.70 V and 25 C), with 20 ps clock and data edges, ``SE`` and ``SI`` low and
1 fF on ``QN``. It narrows the data edge to the balance point within 1e-7 ps,
then moves the edge 1 to 3.2e-5 ps ahead of it in quarter decades and fits
clock-to-QN = a - tau ln(offset). T0 is twice exp((a - nominal clock-to-QN) /
tau), taking both sides of the balance point as alike.

The first version fitted a fixed range of offsets, 1e-2 to 1e-4 ps. The SLVT
cell is still leaving its large-signal region there: its clock-to-QN grows
21.1 ps in the decade from 0.1 to 0.01 ps and 24.1 ps in the decade from 1e-3
to 1e-4 ps, so a fixed range mixes both and gives too small a tau (10.18 ps
at SS). The fit now takes the points whose clock-to-QN exceeds the nominal
by 6 tau or more, where the latch starts from at most e^-6 of an ordinary
capture's imbalance, and repeats the fit until the set of points settles. It
still leaves out the points nearer than 1e-4 ps, where the simulator's own
noise shows, and it still fails with fewer than four points. On the old
half-decade grid the SLVT cell at SS has only three points in its region,
and the script stops (``build/crossings/tau_fail_halfdecade``)::

  sync_tau: ERROR only 3 sweep points in the metastable region

The runs, each in its own folder with ``tau.tsv`` and ``sweep.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 12 10 10 18 10

   * - Run
     - Cell, folder
     - Corner
     - Nominal clock-to-QN, ps
     - tau, ps
     - T0, ps
     - Points (offsets, ps)
     - Worst residual, ps
   * - ``sync-tau-sl-ss``
     - ``SDFHx1_ASAP7_75t_SL``, ``build/crossings/mtbf_sl``
     - SS
     - 47.65
     - 10.410
     - 2.052
     - 6 (1.8e-3 to 1e-4)
     - 0.20
   * - ``sync-tau-sl-tt``
     - ``SDFHx1_ASAP7_75t_SL``, ``build/crossings/mtbf_sl``
     - TT
     - 34.18
     - 6.496
     - 1.265
     - 5 (1e-3 to 1e-4)
     - 0.03
   * - ``sync-tau-rvt-ss``
     - ``SDFHx1_ASAP7_75t_R``, ``build/crossings/mtbf_rvt``
     - SS
     - 85.60
     - 21.634
     - 6.656
     - 8 (5.6e-3 to 1e-4)
     - 2.31
   * - ``sync-tau-rvt-tt``
     - ``SDFHx1_ASAP7_75t_R``, ``build/crossings/mtbf_rvt``
     - TT
     - 55.79
     - 12.850
     - 4.118
     - 7 (3.2e-3 to 1e-4)
     - 0.33

The RVT fits moved little from the first version's (``build/crossings/mtbf``,
SS tau 21.559 ps and T0 6.762 ps, TT tau 12.890 ps and T0 3.986 ps). Their tau
moved by +0.3 % at SS and -0.3 % at TT, and their T0 by -1.6 % and +3.3 %. The
RVT residual at SS comes from one point, 5.6e-4 ps ahead of the balance point,
which lies 2.6 ps above its neighbours' line. The simulated nominal
clock-to-QN agrees with the Liberty, which gives 48.7 ps (SLVT, SS) and 85.6
ps (RVT, SS) for a falling ``QN`` at a 20 ps clock edge and 1.44 fF.

Failure rates
-------------

MTBF = exp(t_r / tau) / (T0 f_clock f_data). The resolution time t_r is the
setup slack from each first stage to its second on the layout, at the
layout's own period and uncertainty, at the corner of tau
(``resolution.tsv`` and the session tables). The data rate is the writer's
clock, since a Gray pointer changes one bit a writer cycle at most.
``scripts/crossing_lead --reuse --tau`` checks that every first stage of the
layout is the cell of the tau file, and stops otherwise. Given the RVT tau
for the grade's layout, it stops with (``build/crossings/lead_tau_mismatch``)::

  crossing_lead: ERROR first stage of u_host_rx.u_sync_to_core is SDFHx1_ASAP7_75t_SL, and build/crossings/mtbf_rvt/SS/tau.tsv is of SDFHx1_ASAP7_75t_R

The grade, ``SDFHx1_ASAP7_75t_SL`` at 750 ps, runs ``crossings-mtbf-fast-ss``
and ``crossings-mtbf-fast-tt`` (``mtbf_SS.tsv`` and ``mtbf_TT.tsv`` in
``build/crossings/lead_fast``):

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 12 12

   * - Synchronizer, into
     - Data, GHz
     - t_r SS, ps
     - t_r TT, ps
     - MTBF SS, s
     - MTBF TT, s
   * - ``u_host_rx.u_sync_to_core``, core
     - 1.0
     - 576.1
     - 622.8
     - 3.9e17
     - 2.6e35
   * - ``u_host_req.u_sync_to_core``, core
     - 1.0
     - 623.9
     - 655.7
     - 3.9e19
     - 4.1e37
   * - ``u_regs.u_sync_to_core``, core
     - 0.5
     - 614.3
     - 649.0
     - 3.1e19
     - 2.9e37
   * - egress ``u_sync_to_core``, core, worst of 4 (port 1)
     - 0.39
     - 580.8
     - 629.0
     - 1.6e18
     - 1.7e36
   * - all seven into core
     - 
     - 
     - 
     - 3.1e17
     - 2.2e35
   * - all into host, worst ``u_host_rx.u_sync_to_host``
     - 1.333
     - 851.9
     - 887.6
     - 1.1e29
     - 1.2e53
   * - all into AHB
     - 1.333
     - 1831.0
     - 1864.0
     - 1.8e70
     - 4.8e118
   * - all into MAC
     - 1.333
     - 2358.0 at least
     - 2396.0 at least
     - 1.5e92
     - 1.6e154

At SS the grade's synchronizers into ``clk_core`` fail once in 3.1e17 s,
about 1e10 years, with the host writing every cycle. A tau 10 % above the fit
(11.45 ps) would still give 2.0e15 s. The SLVT swap is what makes this
possible: with the releases' RVT flops on release 1.1's paths, the grade's
period (138.9 ps less resolution time, 4.5 ps less uncertainty) would give
6.7e2 s, about 11 minutes, with the RVT fit above.

Release 1.1, ``SDFHx1_ASAP7_75t_R`` at 888.9 ps, runs ``crossings-mtbf-eco1-ss``
and ``crossings-mtbf-eco1-tt`` (``build/crossings/lead_eco1``):

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 12 12

   * - Synchronizer, into
     - Data, GHz
     - t_r SS, ps
     - t_r TT, ps
     - MTBF SS, s
     - MTBF TT, s
   * - ``u_host_rx.u_sync_to_core``, core
     - 1.0
     - 623.7
     - 703.2
     - 4.4e5
     - 1.3e17
   * - ``u_host_req.u_sync_to_core``, core
     - 1.0
     - 711.9
     - 764.9
     - 2.6e7
     - 1.5e19
   * - ``u_regs.u_sync_to_core``, core
     - 0.5
     - 710.4
     - 762.9
     - 4.9e7
     - 2.6e19
   * - egress ``u_sync_to_core``, core, worst of 4 (port 0 at SS, port 2 at TT)
     - 0.39
     - 673.4
     - 737.2
     - 1.1e7
     - 4.6e18
   * - all seven into core
     - 
     - 
     - 
     - 3.9e5
     - 1.2e17
   * - all into host, worst ``u_host_rx.u_sync_to_host``
     - 1.125
     - 779.2
     - 847.6
     - 5.1e8
     - 8.4e21
   * - all into AHB
     - 1.125
     - 1786.0
     - 1841.0
     - 1.9e29
     - 7.2e55
   * - all into MAC
     - 1.125
     - 2312.0 at least
     - 2373.0 at least
     - 2.9e39
     - 2.9e73

Release 1.1's synchronizers into ``clk_core`` fail at SS once in 3.9e5 s,
which is 4.5 days, with the host writing every cycle. This is a weakness of
release 1.1 at the slow corner. Its synchronizers into ``clk_host`` last
5.1e8 s (16 years) at SS. At TT release 1.1 lasts 1.2e17 s into ``clk_core``, about 3.7e9 years.

In both layouts the worst t_r belongs to the host-down bit of
``u_host_rx.u_sync_to_core``, whose path from the first stage to the second
takes 118.6 ps on the grade (164.2 ps on release 1.1). On the grade, egress
port 1's ``u_sync_to_core`` takes 120.1 ps as well, and the other twelve take
68.5 to 101.9 ps. Those stages are not placed together.

The bounds check
----------------

``scripts/check_crossing_bounds`` evaluates a mode's SDC in tclsh, with
stand-ins for the timer's commands and ``CORE_PERIOD_PS`` as the caller sets
it, and fails on any command it does not know. It judges every
``set_max_delay`` that names ``clk_core`` at either end against half the core
period (``--grade``) or one period (``--release``), and every bound from the
reset ports against one period. Other bounds (scan ports and scan hops,
2000 ps) are listed as not set by the core period. ``make crossing-bounds``
runs both modes at the releases' rule and at the grade's. The mutants are
copies of ``constraints/func.sdc`` in ``build/crossings/mutants``. Logs in
``build/crossings``:

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Constraints
     - Judged at
     - Result
     - Log
   * - both modes, ``make crossing-bounds``
     - 888.9, release, and 750, grade
     - PASS, 8 and 8
     - ``make_crossing_bounds.log``
   * - ``CORE_PERIOD_PS`` unset (releases)
     - 750, grade
     - FAIL, 8 of 8
     - ``bounds_release_sdc_at_750.log``
   * - ``CORE_PERIOD_PS=750`` (grade)
     - 750, grade
     - PASS, 8
     - ``bounds_grade_sdc_at_750.log``
   * - ``CORE_PERIOD_PS`` unset (releases)
     - 888.9, release
     - PASS, 8
     - ``bounds_release_sdc_at_888.9.log``
   * - grade's, crossing bound at 0.75 of the period
     - 750, grade
     - FAIL, 6 of 8
     - ``bounds_three_quarters.log``
   * - grade's, core-to-MAC bound raised by 1 ps
     - 750, grade
     - FAIL, 1 of 8
     - ``bounds_mutant_plus1.log``
   * - grade's, one command renamed
     - 750, grade
     - ERROR, exit 2
     - ``bounds_mutant_unknown.log``

The releases' constraints at the grade's period report, among their lines::

  check_crossing_bounds: constraints/func.sdc line 123: set_max_delay 888.9 from clock:clk_core to clock:clk_mac: FAIL, above the crossing limit 375 by 513.9 ps
  check_crossing_bounds: constraints/shift.sdc line 59: set_max_delay 888.9 from port:rst_core_n port:rst_host_n port:rst_mac_n port:rst_ahb_n to -: FAIL, above the reset limit 750 by 138.9 ps
  check_crossing_bounds: FAIL: 8 of 8 bounds above their limits

and a grade bound of three quarters of the period::

  check_crossing_bounds: build/crossings/mutants/func_three_quarters.sdc line 123: set_max_delay 562.5 from clock:clk_core to clock:clk_mac: FAIL, above the crossing limit 375 by 187.5 ps
  check_crossing_bounds: FAIL: 6 of 8 bounds above their limits

What was not checked
--------------------

* The grade's figures come from sign-off run ``fast-p3``, which stopped after
  its frozen, parasitics, electrical, corners and slack checks. The rest of
  the sign-off was not run on this layout here.
* The reset runs of the testbench at 0.750 ns were not run, and no
  simulation shows the one-cycle cases of release 1.1 above. They were read
  from the RTL.
* tau and T0 come from ``SDFHx1`` cells only, the sizes that both layouts
  use, at the kit's SS and TT corners, with the balance point's two sides
  taken as alike. No cold or low-voltage corner beyond the kit's SS was
  simulated, and FF was not run. The simulator's tolerances were left at
  their defaults, and the fit's sensitivity to them was not measured.
* The SLVT cell's clock-to-QN still grows a little faster a decade toward
  1e-4 ps, so its tau may be slightly above 10.41 ps. At 11.45 ps the grade's
  MTBF into ``clk_core`` is still 2.0e15 s.
* The data rates are the writers' clocks, an upper bound. The four reset
  synchronizers (``reset_sync``) have no rate of their own and were left out.
* The timing sessions use the functional mode's derates without crosstalk.
* The skew of the two acknowledge-side levels of the register handshake
  (``ack_q`` and ``core_down_q``) was not timed, since neither order
  matters.

Weaknesses found
----------------

* Release 1.1 by its constraints: the flush flags toward the host and the MAC
  have no lead over the cleared pointer, and the request crossing can then
  offer a stale request, which the host controller reads a second time.
* Release 1.1 at SS: its two-flop RVT synchronizers into ``clk_core`` give an
  MTBF of 3.9e5 s (4.5 days) at 1.125 GHz.
* A crossing bound of three quarters of the period would not cover the
  window, jitter and both trees at their skew limits. The grade's half
  period does.
* On both layouts the host-down bit of ``u_host_rx.u_sync_to_core`` loses
  about 40 to 50 ps of resolution time to the path between its two stages,
  and on the grade so does egress port 1's ``u_sync_to_core``.

You can repeat the runs with::

  scripts/crossing_lead --run build/signoff/eco1_whole7 --work build/crossings/lead_eco1
  scripts/crossing_lead --run build/signoff/fast_p3 --work build/crossings/lead_fast
  scripts/sync_tau --cell SDFHx1_ASAP7_75t_SL --corner SS --work build/crossings/mtbf_sl
  scripts/sync_tau --cell SDFHx1_ASAP7_75t_SL --corner TT --work build/crossings/mtbf_sl
  scripts/sync_tau --corner SS --work build/crossings/mtbf_rvt
  scripts/sync_tau --corner TT --work build/crossings/mtbf_rvt
  scripts/crossing_lead --run build/signoff/fast_p3 --work build/crossings/lead_fast --reuse --tau build/crossings/mtbf_sl/SS/tau.tsv
  scripts/crossing_lead --run build/signoff/eco1_whole7 --work build/crossings/lead_eco1 --reuse --tau build/crossings/mtbf_rvt/SS/tau.tsv
  make crossing-bounds

and the same ``--reuse`` runs with the TT tau files.
