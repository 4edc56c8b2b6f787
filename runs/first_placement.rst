First placement of the full RTL
===============================

The first synthesis of the full RTL (main at fb1066e, ``BUILDER_BYTES`` = 32)
gave 53,458 cells, 16,737 of them registers, and 2,428 clock gates. The
floorplan sized the core at 300.8 by 188.5 um from that area, with every flop
counted at the scan flop's area. After the scan swap, global placement, chain
stitching and detailed placement, 59,373 cells were placed and the ideal-clock
timing at the slow corner missed on two of the four clocks.

Failing paths
-------------

The worst path of each failing clock, from ``build/txp/place/paths.*.rpt``::

  Startpoint: scan_lockup_15_430 (negative level-sensitive latch clocked by clk_host)
  Endpoint: g_port[0].u_egress.u_sync_to_mac.stage1_q[7]$_DFF_P_ (... clocked by clk_mac)
             -551.3   slack (VIOLATED)

  Startpoint: scan_lockup_15_960 (negative level-sensitive latch clocked by clk_mac)
  Endpoint: u_regs.hrdata_q[4]$_DFFE_PP_ (... clocked by clk_ahb)
             -411.6   slack (VIOLATED)

Diagnosis and fix
-----------------

The stitched chains leave one domain through a lockup latch and enter the scan
input of the next domain's flop. In the functional mode ``scan_en`` keeps that
input unselected, but the timer still checks setup at the scan input, so each
hop is a path between two asynchronous clocks. The functional constraints
bounded the core crossings only, and the host-to-MAC and MAC-to-AHB hops were
timed as if the clocks were related. Each of these hops now has its own
``set_max_delay -ignore_clock_latency`` of 2,000 ps and a ``set_false_path
-hold``, with the reason written above it (commit 940a37c).

=========  ==================  =================
Clock      Slack before (ps)   Slack after (ps)
=========  ==================  =================
clk_core   +2.8                +1.6
clk_host   +46.8               +162.2
clk_mac    -551.3              +1104.9
clk_ahb    -411.6              +630.5
=========  ==================  =================

Slacks are at placement, on ideal clocks, with 5% derates and the setup
uncertainty. The clock tree, routing and the shift mode were not run for this
record, and hold was not looked at.
