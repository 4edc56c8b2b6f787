Hand-off constraints in a fresh sta
===================================

``scripts/check_view_sdc`` times each mode of the block at SS three times:
in the flow's session (the router's timer on the routed database, the views'
SPEF and the mode's own SDC), in a fresh OpenSTA session (``sta`` 3.1.0 with
the kit's Liberty, ``txp.v``, ``txp.spef`` and the flat SDC) and in a control
session (the flat SDC in the router's timer). On release 1.1 it failed on two
figures, and these runs trace both to their causes. Each run took about a
minute on two threads. The views were written by the views rules of the
``Makefile`` from a copy of the ECO's filled layout (``build/eco1/fill``)::

  make BUILD=build/viewsdc/b FINAL=build/viewsdc/layout THREADS=4 \
    build/viewsdc/b/views/txp_ss.lib build/viewsdc/b/views/txp_tt.lib build/viewsdc/b/views/txp_ff.lib

The runs were made at commits f563615 and 3503e70, which differ in no file
that the views or the check read. The changes to ``flow/views.tcl`` and
``scripts/check_view_sdc`` are not committed.

The failing run (``viewsdc-eco1-before``, the released views in
``build/eco1/views``)::

  func   worst setup                  32.258    40.522   +8.264      32.258           +0.000
  shift  worst hold                   21.190    35.370  +14.180      21.190           +0.000
  check_view_sdc: ERROR func worst setup: +8.264 ps
  check_view_sdc: ERROR shift worst hold: +14.180 ps

Functional worst setup
----------------------

Both timers take the same worst path, ``u_decode.mode[1]`` to
``u_decode.beat_user[13]`` on ``clk_core``. Stage by stage the two reports
agree within 0.1 ps in arrival and 0.2 ps in slew, with the same loads, and in
the clock paths, the derates, the uncertainty and the library setup time
(CRPR 14.02 against 13.90 ps), up to one gate (run ``viewsdc-eco1-probe``,
flow above, fresh session below)::

                   35.5721    0.4061  608.8078 v eco1_g_27/A3 (OA33x2_ASAP7_75t_SL)
     2    1.5023   25.0747   52.5546  661.3624 v eco1_g_27/Y (OA33x2_ASAP7_75t_SL)

                   35.5853    0.4062  608.7295 v eco1_g_27/A3 (OA33x2_ASAP7_75t_SL)
     2    1.5023   25.0642   44.7707  653.5002 v eco1_g_27/Y (OA33x2_ASAP7_75t_SL)

The ECO's gate ``eco1_g_27`` has ``A1``, ``A2`` and ``A3`` on one net
(``_028184_``). Both timers read 42.64 ps from the same Liberty table for the
falling arc from ``A3``. The router's timer then adds 7.42 ps because the
three inputs switch together, and the late derate of 1.05 gives 52.55 ps,
where OpenSTA gives 44.77 ps. On the early side the router's timer takes the
same effect off (8.84 ps on the rising arc), so it reads hold through such
gates tighter too. The router also counts it, in part, on arcs from the other
inputs of a gate whose inputs share a net. With the router's timer told to
time such inputs one at a time (run ``viewsdc-eco1-plain``), the flow's worst
setup became 40.340 ps against the fresh session's 40.522 ps, and the worst
setup of ``clk_ahb`` 584.320 ps against 584.350 ps (583.756 ps in the flow).
The other figures stayed as they were.

This is a difference between the two timers that no view can carry, since a
Liberty table holds one switching input and an SDC has no command for it.
The SPEF, the netlist and the flat SDC are not at fault, and the control
session matches the flow in all 33 figures. The netlist holds 12,885 gates
with two or more inputs on one net (mostly OA332, AO32, AO332 and OA331), so
OpenSTA reads such paths optimistically wherever you time the block. Release
1.0 shows the same, with four such gates on its worst path worth 6.1 ps (run
``viewsdc-r10-after``).

The check now judges each mode's worst setup and hold by the flow's worst
path, which the fresh session times through exactly the same pins and edges.
The steps through gates with two or more inputs on one net are set apart
where the cell, the input slew (within 1 ps) and the load (within 0.01 fF)
agree and the fresh session reads them more optimistically. What is left must
agree within 1 ps, and no worst slack of the fresh session may fall below the
flow's by more than 1 ps. The check prints the share that it set apart, for
every run.

Shift view
----------

With ``scan_en`` held at 1 on its port, OpenSTA disables every arc from
``CLK`` to ``GCLK`` of the 2,604 clock gates (``report_disabled_edges``)::

  clockgate$_93 CLK GCLK constant SE=1

so the registers behind them had no clock in the fresh session. Only 3,137
of the 17,603 flops and latches had a timed hold at ``SI`` (or ``D``) in run
``viewsdc-eco1-probe``, and ``u_fetch.rd_ptr[1]``, the endpoint of the flow's
worst shift hold path behind ``clockgate$_93``, had no path at all.

``flow/views.tcl`` now writes the shift view with the case analysis on the
pins that ``scan_en`` reaches through its buffer tree, 17,600 scan flops'
``SE`` pins, in place of the port, and leaves the 2,604 clock gates' test
enables free (``views: shift constraints hold scan_en on 17600 pins and leave
2604 clock gates free``). A clock gate is found as a cell with a clock input
that is not a register clock. The shift view grows from 0.41 to 1.79 MB. In
the fresh session all 17,603 flops and latches then have a timed hold at
``SI`` (or ``D``), as in the flow, and ``u_fetch.rd_ptr[1]/SI`` meets hold by
21.227 ps against the flow's 21.190 ps. The functional view, the SPEF and the
three timing models come out byte for byte as released.

Results
-------

Release 1.1 at SS, slacks in ps, before (run ``viewsdc-eco1-before``, the
released views and the check as committed) and after (run
``viewsdc-eco1-after``, the views of ``build/viewsdc/b`` and the changed
check):

==================================  ========  ============  ===========
Figure                              Flow      Fresh before  Fresh after
==================================  ========  ============  ===========
func worst setup                    32.258    40.522        40.522
func worst hold                     21.190    21.227        21.227
shift worst setup                   819.043   819.040       819.040
shift worst hold                    21.190    35.370        21.227
shift setup clk_scan                1974.553  2192.493      1974.671
shift hold clk_scan, inputs         28.850    none          28.921
Control, largest difference                   0.000         0.000
Verdict                                       FAIL (2)      PASS
==================================  ========  ============  ===========

The after run's path table::

  mode   figure       flow ps  views ps  diff ps  joint ps  rest ps  gates set apart
  func   worst setup   32.258    40.523   +8.264    +7.784   +0.480  eco1_g_27 A3
  func   worst hold    21.190    21.227   +0.037    +0.000   +0.037  none
  shift  worst setup  819.043   819.040   -0.003    +0.000   -0.003  none
  shift  worst hold    21.190    21.227   +0.037    +0.000   +0.037  none
  check_view_sdc: PASS

The changed check on the released views (run ``viewsdc-eco1-oldviews``)
fails on the shift view alone, with ``shift worst hold: the flow's worst path,
the views time no path along it``. ``scripts/compare_views`` passed before and
after with the same 72 arcs, none over 3 ps and the largest 1.13 ps (runs
``views-compare-eco1-before`` and ``views-compare-eco1-after``).

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Damage
     - Result
   * - ``viewsdc-eco1-bad``
     - ``txp.func.sdc`` with clk_core's setup uncertainty at 37 ps, not 27
     - exit 1, with the control at -10.000 ps, the fresh worst setup at
       -1.736 ps and the flow's worst path -9.520 ps beyond the gate set apart
   * - ``viewsdc-eco1-bad2``
     - ``txp.v`` with ``load_slew20612`` on the worst path a BUFx3, not a
       BUFx5
     - exit 1, with the fresh worst setup at -20.198 ps and the flow's worst
       path through another cell in the views

Differences shown, not judged
-----------------------------

The fresh session reads the budgets at the outputs looser than the router's
timer, by 11.4 to 16.5 ps in the functional mode and by 32.0 (setup) and
40.1 ps (hold) in shift. The budgets count from a register's clock pin
(``-reference_pin``). The router's timer takes that pin's early clock arrival
for setup and its late one for hold, and gives credit for the clock path that
the pin shares with the launching register. OpenSTA takes the late arrival
for setup and the early one for hold, with no credit. The inputs agree within
0.6 ps. The setup of ``clk_mac`` differs by 9.1 ps on a path into the lockup
latch ``scan_lockup_15_997``, launched on the rising edge and captured on the
falling one, where the two timers give different credit for the shared clock
path (19.43 against 28.57 ps).

Not checked
-----------

``scripts/describe_scan`` reads the shift mode's ``scan_en`` value only from
a case analysis on the port, so the scan description of ``make views`` fails
on the new shift view (``sets scan_en 0 times, not once``). It was not
changed here and stays a listed miss until it reads the held pins.
``make views`` and ``make view-checks`` were not run as whole targets, only
the rules for the SPEF, the SDCs and the three models. The check runs at SS
only. No worst hold path passed a gate with inputs on one net, so the early
side of the set-apart steps was not exercised. A chip-level session that
holds the chip's scan enable at 1 was not tried. It would reach the block's
clock gates through ``scan_en`` in the same way. The integration notes still
state the old figures, and the sign-off command was not run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Work folder under ``build/viewsdc/``
     - Views and check
   * - ``viewsdc-eco1-before``
     - ``eco1``
     - released views, check as committed
   * - ``viewsdc-eco1-probe``, ``viewsdc-eco1-plain``
     - ``probe``
     - path, delay calculation and register reports in both timers
   * - ``viewsdc-eco1-oldviews``
     - ``eco1-oldviews``
     - released views, changed check
   * - ``viewsdc-eco1-after``
     - ``eco1-after``
     - views of ``b``, changed check
   * - ``viewsdc-r10-after``
     - ``txp-after``
     - release 1.0's SPEF and SDCs written into ``b10``, changed check
   * - ``views-compare-eco1-before``, ``views-compare-eco1-after``
     - ``compare-before``, ``compare-after``
     - ``scripts/compare_views`` on the released views and on those of ``b``
   * - ``viewsdc-eco1-bad``, ``viewsdc-eco1-bad2``
     - ``eco1-bad``, ``eco1-bad2``
     - damaged copies in ``bad`` and ``bad2``, changed check
