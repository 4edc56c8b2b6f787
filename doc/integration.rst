Winterset-TXP integration notes
===============================

Winterset-TXP is one flat hard block, ``txp``, on ASAP7. It has 22 SRAM
macros inside its outline, four asynchronous functional clocks and a scan
shift mode in which one clock drives all four clock ports. These notes give
what you need to place it in the chip and connect it. The ports, formats and
reset sequences are in the Winterset-TXP interface description, and the
design and its budgets in the Winterset-TXP specification.

Outline and pins
----------------

The die is 307.800 by 194.400 um, with a core of 303.480 by 190.080 um inset
by 2.16 um on every side. The wide side runs east to west. All coordinates
below are die coordinates in um, with the origin at the lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Edge
     - Layer
     - Ports
     - Place along the edge
   * - west
     - M4
     - ``host_rx_*``, ``host_req_*``
     - y from 26.7 to 160.6
   * - west
     - M4
     - ``clk_host``, ``rst_host_n``
     - y = 97.212 and 95.196
   * - east
     - M4
     - ``eth0_*``
     - y from 131.2 to 138.1
   * - east
     - M4
     - ``eth1_*``
     - y from 99.3 to 106.1
   * - east
     - M4
     - ``eth2_*``
     - y from 67.3 to 77.7
   * - east
     - M4
     - ``eth3_*``
     - y from 35.2 to 53.0
   * - east
     - M4
     - ``clk_mac``, ``rst_mac_n``
     - y = 97.212 and 95.196
   * - south
     - M5
     - ``ahb_*``, ``clk_ahb``, ``rst_ahb_n``
     - x from 47.0 to 106.9, ``clk_ahb`` at 76.956
   * - south
     - M5
     - ``clk_core``, ``rst_core_n``
     - x = 153.900 and 155.916
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - x from 164.0 to 213.1
   * - north
     -
     - none
     -

Each Ethernet port's pins face its own egress macro, port 0 northmost. Within
each range the pin placer chooses the order of the bits, so it can change
from one build to the next. The routed DEF gives the exact places.

Routing resources kept for the chip
-----------------------------------

The block routes signals on M1 to M7 and leaves a third of the M7 tracks to
the receive path's buses, which cross it north to south. These are three
routing blockages on M7 that span the full height of the die:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Band
     - x from, um
     - x to, um
   * - 0
     - 35.904
     - 69.568
   * - 1
     - 137.088
     - 170.752
   * - 2
     - 238.208
     - 271.872

Each band is 33.664 um wide (526 tracks at the 0.064 um pitch). The positions
hold for this outline only, because the floorplan derives them from the core
width. M8 and M9 carry the block's own power grid over the whole block.

Power
-----

The block has one supply, VDD, and one ground, VSS, both as pins on M9. Each
is a set of vertical M9 straps, 1.6 um wide, from y = 2.151 to 192.249 um:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Net
     - Straps
     - First and last centre, x in um
     - Pitch, um
   * - VDD
     - 56
     - 7.56 and 304.56
     - 5.4
   * - VSS
     - 56
     - 4.86 and 301.86
     - 5.4

The sign-off drop analysis (run record Second whole sign-off run) fed each
rail from its own bump array at a pitch of 50 um in both directions, VDD from
(12.5, 12.5) um and VSS from (37.5, 37.5) um, which is 24 bumps a rail on this
die. Each bump fed a 16 um length of its nearest M9 strap as a pad would. It
dropped 2.49% on VDD and 2.72% on VSS at 164.6 mW. Your grid must deliver at
least that feed. The block's analysis took the whole 3% static drop limit for
itself, so any drop in the chip's grid above the M9 pins adds to it, and the
limit must be shared out between the two levels.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Clock port
     - Period, ns
     - Source in the chip
     - Relation to the others
   * - ``clk_core``
     - 0.8889
     - NIC core PLL
     - asynchronous to the other three
   * - ``clk_host``
     - 1.000
     - PCIe controller user clock
     - asynchronous, and the clock of the abutting controller
   * - ``clk_mac``
     - 2.560
     - SerDes quad transmit clock
     - asynchronous, shared by the four Ethernet ports
   * - ``clk_ahb``
     - 2.000
     - fabric clock
     - asynchronous

No phase or frequency relation between the four clocks is needed, and the
block has no clock mux. Every crossing between them lies inside the block,
with its bounds in the block's own constraints. Each tree
reaches its registers at most 337 ps after its clock port at the slow corner
(core 329 ps, host 337 ps, MAC 316 ps and AHB-Lite 324 ps, ``grid-5.4`` run),
and the port budgets below count from that arrival.

Scan shift mode
~~~~~~~~~~~~~~~

With ``scan_en`` high the block shifts 16 chains from ``scan_in`` to
``scan_out``, and a single 200 MHz clock must drive all four clock ports. The
host, MAC and AHB trees are delayed at their roots so that all four trees
reach their registers together with the core tree, which keeps the hold paths
between trees short. The block's shift-mode timing assumes that the one clock
arrives at the four clock ports at the same time, so route it to them with
matched delay. Any skew between the four ports is taken from the hold margin
of the paths between trees, which the block's own timing does not cover.

Port budgets
------------

Every data port is registered at the block edge in its own domain. The
budgets are the specification's (Port budgets), and the outside delays that
your side must meet are these:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Outside, ps
     - Notes
   * - host streams
     - 450
     - inputs and outputs, the controller abuts the west edge
   * - Ethernet
     - 1,030
     - outputs, the PCS is across a channel
   * - AHB-Lite
     - 1,100
     - inputs and outputs, the fabric is far

The delays count from the mean arrival of the domain's clock at the block's
port registers, so your clock to the far register must be balanced to that
arrival, not to the clock port. The minimum delay at every port is 0 ps from
the same reference. A few inputs reach their first register through a few
gates, within the inside budget: ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready``, so that the wait states start in the first data-phase cycle,
and ``host_req_tready``.

Resets
------

The four reset ports are active low and asynchronous to the block. Each is
sampled by a two-flop synchronizer in its own domain, so its clock must keep
running while it is asserted, and it must be held low for at least two edges
of that clock. Each port's wire inside the block is bounded by one core
period.

You may assert each domain's reset alone, in any order and at any time, and
the interface description gives what each one does at the ports. One
condition applies to the PCIe controller. The host side of the inbound
crossing counts the completion beats owed to the requests that the controller
took, and it clears that count only while the host and core domains are both
in reset, as at power-up. The controller must therefore owe no completion
whenever the host and core resets are asserted together.

Hand-off views
--------------

``make views`` writes every view of the routed design into
``build/txp/views/``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``txp.gds``
     - the routed design with the kit's cell layouts merged in
   * - ``txp.lef``
     - abstract with the pins and the M7 bands, every other used layer
       blocked over the die
   * - ``txp.v``
     - routed netlist without power pins
   * - ``txp.spef``
     - extracted wires of the routed design, one rule set
   * - ``txp.func.sdc``, ``txp.shift.sdc``
     - each mode's constraints written out flat, with the port budgets as
       numbers, so they stand without the sign-off installation
   * - ``txp_ss.lib``, ``txp_tt.lib``, ``txp_ff.lib``
     - timing model of the functional mode, one corner a file

Each timing model is written in a session of its own that loads only its
corner's libraries, so the fast model cannot carry slow clock-to-output
delays. The models are written from the functional constraints without the
driving cell at the inputs, so that your driver is not counted twice. They
leave out the path exceptions that use ``-through`` or ``-to``, which makes
them tighter than the block's own timing on those paths. The SRAM macros are
the kit's fake macros, with typical timing views only, so every timing figure
of the block, and of these models, is an estimate until real macro views
replace them.
