Hold buffers by corner and cause
================================

The routed design of the ``trees-hold`` layout (RTL at b83f25b, whose netlist
equals the freeze's, flow at 134e8b6) holds 3,964 hold buffers in 323.5 um2,
which is 2.71% of the standard-cell area. The specification allows 10% in every mode at every
corner. The ``grid-5.4`` layout before it held 9,688 buffers in 807.6 um2
(6.37%), from the same netlist. ``scripts/targets`` split both by mode, corner
and cause on the routed database.

How a buffer is counted
-----------------------

A hold buffer is a cell that the hold repair of the flow named ``hold<N>``.
Buffers in series form a chain, which the script follows from its first
buffer to every pin that the chain drives. Each buffer gets one cause, taken
from those pins in this order:

=====================  ==========================================================
Cause                  Pin that the chain drives
=====================  ==========================================================
macro pins             an input pin of an SRAM macro
shift domain hops      a scan input whose chain starts at a register of another
                       functional clock domain, through buffers and inverters only
functional paths       any other pin, including a scan input fed from its own
                       domain
=====================  ==========================================================

A buffer counts in a mode at a corner when one of its pins has a hold slack
there, less the delay of the chain in front of the pin, below zero. The
chain's delay is the earliest arrival at the pin less the earliest arrival at
the chain's first input. A scene that needs part of a chain is charged with
all of it, so each row is an upper bound. Slacks come from one session for
each mode and corner, on wires extracted with the kit's rules, with the
derates, uncertainty and port budgets of each mode's constraints.

Where the extra buffers came from
---------------------------------

On ``grid-5.4`` the flow repaired hold four times: at the clock tree stage
(6,550 buffers, functional mode at SS and FF), at the hold stage (785 more,
both modes), on global routes (9) and on extracted wires (2,344). The
script found 3,939 buffers (308.0 um2) that no scene needed.

The placement estimate was not the cause. The hold slack of every register
and macro input at FF, on the placement estimate of the hold stage and on the
extracted wires of the routed design, differed little where the input kept its
driver (19,842 inputs with under 40 ps of slack in the functional mode):

==========  =====  =====  =====  ======  =====  =====  =====
Percentile  1      5      25     50      75     95     99
==========  =====  =====  =====  ======  =====  =====  =====
Routed less
estimate,   -4.4   -1.7   -0.3   +0.3    +1.0   +5.1   +11.6
ps
==========  =====  =====  =====  ======  =====  =====  =====

The shift mode gave the same spread. The flow's hold margin of 5 ps therefore
covers the estimate's error at 99% of the inputs, and a repair before routing
at that margin is sound. The buffers came from the repair itself. By default
it also keeps slack in hand at ends that meet the margin narrowly, and the
clock tree stage and the hold stage each repaired so.
Measured per buffer on the routed ``grid-5.4`` design, 4,312 buffers could go
with every scene still 7 ps above zero, 2,500 of them from the clock tree
stage, 275 from the hold stage and 1,537 from the repair on extracted wires.

Changes
-------

The flow (commit 5ef2bca) now repairs hold once before routing, at the hold
stage, in both modes at SS and FF, with ``-hold_missed_only`` and no aim past
the 5 ps margin. The clock tree stage repairs setup only. The routing stage
repairs with the same options on global routes and on extracted wires.

A new trim stage then works on the routed database. It measures every hold
buffer in six sessions (each mode at SS, TT and FF): its driver, its delay and
the worst hold slack through its output. Going from the head of each chain to
its tail, it removes a buffer if every scene's slack, less the delays of the
buffers already removed ahead of it and its own, stays at least 7 ps above
zero (the 5 ps margin and 2 ps for the new wire from the driver). It joins
the loads to the drivers, routes the touched nets again, and repairs on
extracted wires any end that fell under the margin::

  trim: 1464 of 5428 hold buffers removed
  trim: 4 scan enable drivers resized
  trim: 1237 nets routed again

The detailed route of the trim ended with no violation.

Result
------

Area in um2 by mode, corner and cause, with the share of the standard-cell
area. ``grid-5.4`` is the layout before the change, ``route`` the new flow's
routing stage, ``trim`` the new flow's last stage, which is the design that is
signed off. The new flow also changed the clock trees (run record Clock tree
buffers), so the step from ``grid-5.4`` to ``route`` is not the repair
options' alone.

=====  ======  ========  =======  =================  ==========  ================  =======  =====
Mode   Corner  Layout    Buffers  Shift domain hops  Macro pins  Functional paths  Total    Share
=====  ======  ========  =======  =================  ==========  ================  =======  =====
func   SS      grid-5.4  1,084    0.0                1.0         96.1              97.1     0.77%
func   SS      route     377      0.0                0.0         32.5              32.5     0.27%
func   SS      trim      376      0.0                0.0         32.4              32.4     0.27%
func   TT      grid-5.4  1,641    0.0                22.3        121.0             143.3    1.13%
func   TT      route     832      0.0                4.5         64.1              68.6     0.57%
func   TT      trim      802      0.0                3.1         63.3              66.4     0.56%
func   FF      grid-5.4  5,734    0.0                93.7        404.7             498.4    3.93%
func   FF      route     3,840    0.0                43.2        275.6             318.9    2.64%
func   FF      trim      2,792    0.0                21.7        213.9             235.6    1.97%
shift  SS      grid-5.4  1,086    0.0                1.0         96.3              97.2     0.77%
shift  SS      route     734      0.0                0.0         60.9              60.9     0.50%
shift  SS      trim      741      0.0                0.0         61.6              61.6     0.52%
shift  TT      grid-5.4  1,646    0.0                22.3        121.4             143.7    1.13%
shift  TT      route     834      0.0                4.5         64.3              68.8     0.57%
shift  TT      trim      804      0.0                3.1         63.4              66.6     0.56%
shift  FF      grid-5.4  5,749    0.0                93.7        405.8             499.5    3.94%
shift  FF      route     3,904    0.0                43.2        280.8             324.1    2.69%
shift  FF      trim      2,824    0.0                21.7        216.5             238.2    1.99%
all            grid-5.4  9,688    0.0                127.7       679.9             807.6    6.37%
all            route     5,428    0.0                56.5        383.6             440.1    3.65%
all            trim      3,964    0.0                26.5        297.1             323.5    2.71%
=====  ======  ========  =======  =================  ==========  ================  =======  =====

The report gave these lines for the three layouts:

==================================================  ==============  ==============  ==============
Line                                                grid-5.4        route           trim
==================================================  ==============  ==============  ==============
Functional-path buffers into a scan input of the
register's own domain                               2,596, 206.3    1,593, 123.2    1,481, 114.4
Functional-path buffers into another domain         330, 27.6       178, 14.3       42, 3.5
Buffers that no scene needs                         3,939, 308.0    1,524, 116.0    1,140, 85.4
Worst hold slack, ps, func SS, TT, FF               25.1, 17.7,     21.7, 12.4,     21.7, 12.4,
                                                    7.4             5.1             5.1
Worst hold slack, ps, shift SS, TT, FF              25.1, 12.3,     21.7, 12.4,     21.7, 12.4,
                                                    4.9             5.1             5.1
==================================================  ==============  ==============  ==============

The fast corner asks for most of the buffers in both modes. No buffer drives a
domain hop of a scan chain: the chains cross domains at three places, each
with a lockup latch, and the trees are delayed to arrive together. The
functional paths include the scan inputs fed from their own domain, about a
third of the area, and the macro inputs need 26.5 um2.

The 1,140 buffers that the count above still finds needed in no scene are
needed for the flow's margin. Their chains would meet hold without them, by
less than the 7 ps that the trim keeps in every scene. The count judges
against zero, the trim against the margin. The worst hold slack fell from
7.4 ps to 5.1 ps at FF in the functional mode, as the trim intends.

Not checked
-----------

Every corner was timed with the same extracted parasitics, since the kit
gives one set of extraction rules. The SRAM views are typical only, so the
macro-pin figures are estimates. The attribution charges a whole chain to a
scene that needs part of it. The trim judges each buffer by the slack through
its own output and assumes that removing it lowers every later arrival by its
own delay. The new wire from the driver is covered only by the 2 ps guard and
by the repair on extracted wires that follows. The first two layouts with
these changes (``trees-hold-1`` at 5ef2bca and ``trees-hold-2`` at e065575)
gave 4,398 buffers (3.06%) and 3,955 (2.70%) by the same count. Both failed
the sign-off slew check on the scan enable tree (run record Scan enable
slew), and the fixes changed the placement that followed. The
estimate's error was measured on the ``grid-5.4`` layout only, at FF. The
sign-off command's own timing of the ``trees-hold`` layout is in the run
record of the release run.
