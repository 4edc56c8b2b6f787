Hold buffers by corner and cause
================================

The routed design of the delayed-root trees (flow at 0aed402, the
``balanced-trees`` route run of the run table) holds 11,432 hold buffers in
949.4 um2, which is 7.61% of the 12,475.0 um2 of standard cells. The
specification allows 10% in every mode at every corner. ``scripts/targets``
(commit 20b3db7) split them by mode, corner and cause on that database.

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
func   SS      1,302    0.0                0.0         114.6             114.6    0.92%
func   TT      1,721    0.0                13.7        136.7             150.5    1.21%
func   FF      6,313    0.0                53.2        498.2             551.3    4.42%
shift  SS      950      0.0                0.0         82.9              82.9     0.66%
shift  TT      1,721    0.0                13.7        136.7             150.5    1.21%
shift  FF      6,493    0.0                53.2        512.6             565.7    4.54%
all            11,432   0.0                77.6        871.9             949.4    7.61%
=====  ======  =======  =================  ==========  ================  =======  =====

The report also gave these lines::

  Functional-path buffers that feed a scan input from its own domain: 3145, 244.9 um2
  Functional-path buffers that feed a register of another domain than the one that launches: 389, 30.8 um2
  Buffers that no scene needs: 4939, 383.7 um2
  Worst hold slack, ps: func SS 28.0, func TT 20.1, func FF 9.1, shift SS 28.0, shift TT 20.1, shift FF 9.1

The fast corner asks for most of the buffers in both modes. The shift mode at
FF needs 6,493 buffers against 6,313 in the functional mode, and its set holds
every buffer that another scene needs. No buffer drives a domain hop of a scan
chain. The chains cross domains at three places, each with a lockup latch
(``scan_lockup_14_955``, ``scan_lockup_15_453`` and ``scan_lockup_15_983``),
and with the trees delayed to arrive together the hops need no delay. Scan
inputs fed from their own domain take a quarter of the hold area. They are
timed in the functional mode too, as the routing stage's own report of the
functional scenes shows, since it ends on SI pins. The macro inputs need
77.6 um2 (0.6%).

The other 4,939 buffers (383.7 um2) are needed in no scene: their pins would
meet hold without them, by 8.6 ps at the median. The flow repairs hold on
placement estimates at the clock tree and hold stages and on global routes
before it repairs on extracted wires, and a buffer that an earlier estimate
asked for stays when the extracted wires no longer need it. This was not
traced buffer by buffer. Without them the hold area would be 565.7 um2 (4.5%)
if nothing else changed, but the design already meets the specification's
10%.

On a copy of the routed database with its three M7 blockages removed
(``tests/cases/targets_bad.sh``), the script reported the M7 target alone as
missed, 0 of 4,723 tracks kept, and exited 1.

Not checked
-----------

Every corner was timed with the same extracted parasitics, since the kit
gives one set of extraction rules. The SRAM views are typical only, so the
macro-pin figures are estimates. The attribution charges a whole chain to a
scene that needs part of it, and it does not judge whether a smaller chain
would have served. Sign-off's own timing was not run on this database.
