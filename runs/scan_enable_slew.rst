Scan enable slew
================

The first layout with the shallower trees and the hold trim
(``trees-hold-1``, flow at 5ef2bca) passed every layout check of the
sign-off command that was run on it but one. The ``electrical`` check failed
in both modes at SS (run ``layout-1``, ``signoff run --only`` with the layout
groups)::

  fail slew/func/SS: 28 pins over; worst clockgate$_968/SE 0.335 ns (at most 0.32),
    g_port[0].u_payload.hold_data[177]$_DFFE_PP_/SE 0.335 ns (at most 0.32)
  fail slew/shift/SS: 28 pins over; ...

All 28 pins lie on the scan enable tree: the ``SE`` pins of flops and clock
gates, and the inputs of the tree's own inverters (``rebuffer420`` drives 13
of them).

Cause
-----

Each mode holds ``scan_en`` by case analysis, and the flow's timer gives a
constant net no slew, so the flow never saw these pins. With the case
analysis lifted, the flow's timer read the same violations on the routed
database (343 ps at ``clockgate$_968/SE``). On the placement estimate the
same pin read 285 ps, under the 320 ps limit, so the placement's repair of
slew had nothing to mend even where it saw the tree. The earlier layout
(``grid-5.4``) passed with the same tree by a small margin.

Fix
---

The placement stage now lifts the case analysis on ``scan_en`` while it
repairs slew, capacitance and fanout, and keeps 20% of each slew limit in
hand, since the routed tree read about 20% above its estimate. It also swaps
the clock gates to SLVT there, ahead of the scan enable tree, rather than at
the clock tree stage, so that the tree is sized for the gates it drives. The
repair then found 164 slew violations where it had found 70, resized 126
cells and inserted 161 buffers, with the placed cell area unchanged at
30,452 um2.

The layout built with that fix (``trees-hold-2``, flow at e065575) failed
the same check again on 10 pins (run ``layout-2``)::

  fail slew/func/SS: 10 pins over; worst rebuffer13588/A 0.3437 ns (at most 0.32)

These lie on the scan enable tree too, on a net that the clock tree stage's
setup repair had given three more inverters (``rebuffer13588`` to
``rebuffer13590``), again without seeing its slew. The placement stage now
marks every net and buffer of the scan enable tree, from ``scan_en`` to the
``SE`` pins (921 nets), as not to be touched, so the tree stays as the
placement repaired it, and repairs the slew a second time on the legal
placement before marking the tree.

The flow's own timer, with the case analysis lifted on the routed database of
that build, still read ten pins of the tree over 320 ps, the worst
``u_regs.lat_cycles_q[1]$_DFF_P_/SE`` at 331.8 ps, although the placement
had kept 20% in hand. On these long nets the routed slew exceeds the
placement estimate by more than the margin. The trim stage therefore
measures the tree on the extracted wires of the routed design, with the case
analysis lifted, and doubles the drive of every driver whose net comes within
10% of the 320 ps limit of the SS Liberty (4 drivers on that build), then
routes their nets again with the rest of the trim. The layout built with all
three fixes is ``trees-hold``. Its sign-off result is in the run record of the
release run.

Not checked
-----------

The placement's slew margin applies to every net, not only to the scan
enable tree. Nets that the flow holds constant in both modes other than
``scan_en`` were not looked for.
