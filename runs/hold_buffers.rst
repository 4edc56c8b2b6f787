Hold buffers by corner and cause
================================

The routed design of the frozen RTL (commit 761bab8, flow at ea7b005, the
``grid-5.4`` route run of the run table) holds 9,688 hold buffers in
807.6 um2, which is 6.37% of the 12,672.7 um2 of standard cells. The
specification allows 10% in every mode at every corner. ``scripts/targets``
split them by mode, corner and cause on that database.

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

Result
------

Area in um2, with the share of the standard-cell area:

=====  ======  =======  =================  ==========  ================  =======  =====
Mode   Corner  Buffers  Shift domain hops  Macro pins  Functional paths  Total    Share
=====  ======  =======  =================  ==========  ================  =======  =====
func   SS      1,084    0.0                1.0         96.1              97.1     0.77%
func   TT      1,641    0.0                22.3        121.0             143.3    1.13%
func   FF      5,734    0.0                93.7        404.7             498.4    3.93%
shift  SS      1,086    0.0                1.0         96.3              97.2     0.77%
shift  TT      1,646    0.0                22.3        121.4             143.7    1.13%
shift  FF      5,749    0.0                93.7        405.8             499.5    3.94%
all            9,688    0.0                127.7       679.9             807.6    6.37%
=====  ======  =======  =================  ==========  ================  =======  =====

The report also gave these lines::

  Functional-path buffers that feed a scan input from its own domain: 2596, 206.3 um2
  Functional-path buffers that feed a register of another domain than the one that launches: 330, 27.6 um2
  Buffers that no scene needs: 3939, 308.0 um2
  Worst hold slack, ps: func SS 25.1, func TT 17.7, func FF 7.4, shift SS 25.1, shift TT 12.3, shift FF 4.9

The fast corner asks for most of the buffers in both modes, and the shift
mode at FF needs slightly more than the functional mode. No buffer drives a
domain hop of a scan chain. The chains cross domains at three places, each
with a lockup latch (``scan_lockup_14_983``, ``scan_lockup_15_467`` and
``scan_lockup_15_997``), and with the trees delayed to arrive together the
hops need no delay. Scan inputs fed from their own domain take about a quarter
of the hold area. The macro inputs need 127.7 um2 (1.0%).

The other 3,939 buffers (308.0 um2) are needed in no scene: their pins would
meet hold without them. The flow repairs hold on placement estimates at the
clock tree and hold stages and on global routes before it repairs on
extracted wires, and a buffer that an earlier estimate asked for stays when
the extracted wires no longer need it. This was not traced buffer by buffer,
and the design meets the specification's 10% with them.

The first layout of the frozen RTL (``rtl-freeze``, with the coarser M8 and
M9 grid) held 9,574 buffers in 796.6 um2 (6.30%), and the first routed layout
(``balanced-trees``, older RTL) 11,432 in 949.4 um2 (7.61%), by the same
count.

On a copy of the routed database with its three M7 blockages removed
(``tests/cases/targets_bad.sh``), the script reported the M7 target alone as
missed, 0 of 4,723 tracks kept on the earlier outline, and exited 1.

Not checked
-----------

Every corner was timed with the same extracted parasitics, since the kit
gives one set of extraction rules. The SRAM views are typical only, so the
macro-pin figures are estimates. The attribution charges a whole chain to a
scene that needs part of it, and it does not judge whether a smaller chain
would have served. The sign-off command's own timing of this layout (run
record Second whole sign-off run) found hold met in every scene, at +5.6 ps
worst (shift, FF).
