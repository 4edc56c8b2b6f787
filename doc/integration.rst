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

The sign-off drop analysis (run ``signoff-whole-3``, run record Third whole
sign-off run) fed each rail from its own bump array at a pitch of 50 um in
both directions, VDD from (12.5, 12.5) um and VSS from (37.5, 37.5) um,
which is 24 bumps a rail on this die. Each bump fed a 16 um length of its
nearest M9 strap as a pad would. The block dropped 2.50% (17.5 mV) on VDD and
2.64% (18.5 mV) on VSS at 167.3 mW, against the specification's 3% a rail.
Your grid must deliver at least that feed. The block's analysis took its
drop from the bumps, so the block takes up to 2.50% of the VDD budget and
2.64% of the VSS budget, and any drop in your grid between the bumps and the
M9 pins must stay within the remaining 0.50% on VDD and 0.36% on VSS.

The power of that run, at TT on the activity of the workload test, splits
as follows (run record Power split of the sign-off run):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Power, mW
     - Share
   * - Clock trees and clock gates
     - 14.74
     - 8.8%
   * - Registers
     - 7.00
     - 4.2%
   * - Other logic
     - 3.01
     - 1.8%
   * - SRAM macros
     - 142.51
     - 85.2%
   * - Total
     - 167.26
     -

Of the macro figure, 55.0 mW is the fixed power per macro that the
specification assumes for the drop analysis. The rest comes from the fake
macros' Liberty views, so the macro power, the total and the drop are
estimates until real macro views replace them.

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
with its bounds in the block's own constraints. Your clock tree must deliver
each clock to its port. Inside the block each tree reaches its registers as
below, measured from the clock port without derates on the ``trees-hold``
layout (``scripts/targets``):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock port
     - Insertion SS, ps
     - Skew SS, ps
     - Insertion FF, ps
     - Skew FF, ps
   * - ``clk_core``
     - 266.0
     - 26.9
     - 173.9
     - 21.6
   * - ``clk_host``
     - 259.1
     - 11.6
     - 166.6
     - 9.4
   * - ``clk_mac``
     - 237.9
     - 13.0
     - 156.6
     - 12.2
   * - ``clk_ahb``
     - 257.0
     - 5.8
     - 163.9
     - 6.0

These figures include the edge that a BUFx4 gives each clock port, as the
block's constraints assume. ``clk_core`` enters a BUFx16f, which a weak
driver slows, so balance your tree to the timing models' insertion, which
holds for a sharp edge. The port budgets below count from each tree's mean
arrival at the block's port registers.

Scan shift mode
~~~~~~~~~~~~~~~

With ``scan_en`` high the block shifts 16 chains from ``scan_in[N]`` to
``scan_out[N]``, and a single 200 MHz clock must drive all four clock ports.
``scan_en`` is low in the functional mode. Every scan flop's ``SE`` and every
clock gate's test enable come from ``scan_en``, so shift opens all clock
gates. ``make views`` writes ``txp.scan.rst``, which lists each chain traced
in the routed netlist:

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Chains
     - Flops each
     - Domains
     - Hops
   * - 0 to 13
     - 1,083 or 1,084
     - ``clk_core``
     - none
   * - 14
     - 1,083
     - ``clk_core`` 983, ``clk_host`` 100
     - ``scan_lockup_14_983``, clocked by ``clk_core``
   * - 15
     - 1,084
     - ``clk_host`` 467, ``clk_mac`` 530, ``clk_ahb`` 87
     - ``scan_lockup_15_467`` (``clk_host``) and ``scan_lockup_15_997``
       (``clk_mac``)

The chains hold all 17,333 flops. Each hop between domains passes a lockup
latch that is transparent while its launching clock is low. The host, MAC
and AHB trees are delayed at their roots so that all four trees reach their
registers together with the core tree, which keeps the hold paths between
trees short. The block's shift-mode timing assumes that the one clock
arrives at the four clock ports at the same time, so route it to them with
matched delay. Any skew between the four ports is taken from the hold margin
of the paths between trees, which the block's own timing does not cover.
The tester's budgets in shift are 0 to 1.0 ns at every port, a fifth of the
scan period.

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
running while it is asserted, and a reset asserted alone must be held low
for at least two edges of that clock. Each port's wire inside the block is
bounded by one core period.

You may assert each domain's reset alone, in any order and at any time, and
the interface description gives what each one does at the ports. The host
side of the inbound crossing counts the completion beats owed to the requests
that the PCIe controller took, and after a core reset it discards that many
completion beats. The count is cleared when both reset ports are low together
for at least 8 ``clk_host`` cycles, as they must be at power-up. The
controller must owe no completion whenever the host and core resets are
asserted together.

Hand-off views
--------------

``make views`` writes every view of the routed design into
``build/txp/views/``. None of them is committed, and each is built again from
the routed database of the trim stage.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``txp.gds``
     - the routed design with the kit's cell layouts merged in
   * - ``txp.lef``
     - abstract with the pins, M7 open in the three bands, every other used
       layer blocked over the die
   * - ``txp.v``
     - routed netlist without power pins
   * - ``txp.spef``
     - wires of the routed design, extracted once with the kit's one set of
       rules, which serve every corner
   * - ``txp.func.sdc``, ``txp.shift.sdc``
     - each mode's constraints written out flat, with the port budgets as
       numbers, so they stand without the sign-off installation
   * - ``txp_ss.lib``, ``txp_tt.lib``, ``txp_ff.lib``
     - timing model of the functional mode, one corner a file, on the wires
       of ``txp.spef``
   * - ``txp.scan.rst``
     - the 16 scan chains traced in the routed netlist, with the shift mode's
       clock and ``scan_en`` setting

The abstract blocks M7 only outside the three bands of the table in Routing
resources kept for the chip. Its M7 obstruction is four full-height
rectangles between the bands, so your router can use every M7 track inside a
band. Every other layer that the block uses, M1 to M6, M8 and M9, is blocked
over the whole die, and VDD and VSS are pins on M9. The band positions come
from the layout's own M7 blockages each time the views are written, and the
floorplan and scan check (``make floorplan-check ABSTRACT=...``) fails if an
obstruction covers a band, a pin lies off its side or the size differs from
the die. The M9 obstruction also covers the M9 supply pins, as the writer
gives them, so your router must take a pin's own shapes as open.

Each timing model is written in a session of its own that loads only its
corner's libraries, so the fast model cannot carry slow clock-to-output
delays. The models are written from the functional constraints without the
driving cell at the inputs, so that your driver is not counted twice. A weak
driver on a clock port also slows the root buffer (BUFx16f on ``clk_core``),
so the insertion that a model gives holds for a sharp clock edge. The models
leave out the path exceptions that use ``-through`` or ``-to``, which makes
them tighter than the block's own timing on those paths. The shift mode has
no timing model. On the ``trees-hold`` layout the models gave the block's own
timing of the same corner within 1.2 ps at SS, TT and FF, for setup and hold
at ``host_rx_tdata[0]`` and ``ahb_hwdata[0]``, clock to ``eth0_txd[0]`` and
``host_rx_tready``, and each clock's insertion (``make view-checks``, run
record Hand-off views against the block's own timing).

The flat SDCs are written once the extracted wires are read back, so their
port budgets count from the routed trees' arrivals. The shift view holds
``scan_en`` at 1 on the 17,600 scan flops' ``SE`` pins, not on the port. A
timer such as OpenSTA passes no clock edge through a clock gate whose test
enable is a constant 1, so a view that held the port would leave the
registers behind the 2,604 clock gates untimed there. In the shift view the
gates' test enables stay free and every register is timed. If your chip's own
constraints hold your scan enable at 1 on a net that reaches the block's
``scan_en``, the same happens to the block's gates in such a timer: hold the
value on the scan flops' ``SE`` pins instead, as the view does.

Read into the router's timer, each flat SDC gives the flow's own figures
exactly. Read into a fresh OpenSTA session with the views and the kit's
Liberty alone, the worst hold of both modes and the shift mode's worst setup
agree within 0.1 ps. The functional mode's worst setup reads better in
OpenSTA, by 8.3 ps on release 1.1 and 5.6 ps on the fast grade, because the
router's timer times a gate whose inputs share one net as switching together
and OpenSTA times each input on its own (``eco1_g_27``, an OA33x2 with three
inputs on one net, adds 7.8 ps on release 1.1's worst path). There are 12,885
such gates in release 1.1, so paths through them read optimistic in OpenSTA,
for setup and for hold. ``make view-checks`` sets these steps apart and
judges the rest within 1 ps (run record Hand-off constraints in a fresh
sta). Output budgets set with a reference pin also read 11 to 17 ps
looser in OpenSTA, which takes the reference pin's late arrival for setup and
gives no common-path credit there.

The SRAM macros are the kit's fake macros, with typical timing views only, so
every timing figure of the block, and of these models, that touches an SRAM
is an estimate until real macro views replace them.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which lets completion beats pass the
doorbell decoder at one core cycle a beat (Winterset-TXP specification,
Completion queue). The change is inside the block: in the sign-off
command's count 1,048 cells were added, 111 removed, 1 resized and none
moved (one added and one removed cell are a kept clock gate under a new
name), and 2,342 nets were rerouted. The routed release 1.0 database is the
start of its layout (specification, ECO 1 layout).

What stays as in release 1.0:

* the die and core outline, the ports, every pin's shape and layer, and the
  pin order on each edge, which the sign-off command's frozen check compared
  with the routed release 1.0 database and found unchanged (run
  ``eco1-whole-7``);
* the supply straps and the kept M7 bands, so the abstract has the same
  outline, pins, obstructions and open bands (the floorplan and scan check
  with the 1.1 abstract passed 93 of 93);
* the clocks, resets, port budgets, the constraints of both modes, the
  scan ports and the shift mode's clock and ``scan_en`` setting.

What changes for you:

* the routed netlist, the SPEF, the GDS and the three timing models, which
  ``make views`` writes again from the 1.1 layout into
  ``build/eco1/views/``. Against the release 1.0 models, every arc at the
  functional ports stays within 0.3 ps at SS, TT and FF (the setup of
  ``rst_core_n`` at SS moves most). The core clock's longest tree path grows
  by 3.9 ps at SS (289.3 to 293.2 ps), 3.9 ps at TT and 1.9 ps at FF, from
  the new sinks on the core tree's leaves. The arcs at the scan ports move
  by up to 40.4 ps at SS, because the chains now hold the new flops. The
  models' internal minimum period of ``clk_core`` rises from 788.9 to
  856.6 ps at SS, within the 888.9 ps period. These figures compare the
  views that ``make signoff`` built from a clean checkout (run
  ``eco1-clean-3``), by a comparison of the Liberty tables outside the
  project's scripts.
* the scan chains. The 267 new registers are scan flops in chains 0 to 14,
  which now hold 1,101 or 1,102 flops each, each chain's new flops as one
  group, and chain 15 is unchanged. ``txp.scan.rst`` of the 1.1 views lists
  them, and a pattern flushes through all 16 chains of the routed 1.1
  netlist. Test patterns made for release 1.0 do not apply.
* power. The total power at TT on the workload run rises from 167.3 to
  167.7 mW (sign-off runs ``signoff-whole-3`` and ``eco1-whole-7``), and
  the static drop stays within 3%: VDD 2.50% and VSS 2.64% in both. The
  supply pins and straps are unchanged.

Release 1.1 is signed off: its whole sign-off run ``eco1-whole-7`` ended
SIGNOFF PASS (README, Releases).

Release 1.2, the fast grade
---------------------------

Release 1.2 is release 1.1's function with ``clk_core`` at 1.333 GHz
(0.750 ns), for the parts of the NIC family that need the shorter inline
path: the nine-cycle path takes 6.75 ns in place of 8.0 ns. It is a new
layout of release 1.1's source (Winterset-TXP specification, Fast grade),
and it drops into release 1.1's place.

What stays as in release 1.1:

* the die and core outline, the ports, every pin's shape, layer and place,
  and the pin order on each edge, and the M9 supply straps, which hold the
  supply pins and the bumps' feed points. The sign-off command's frozen
  check compared them with release 1.1's routed DEF and found them unchanged
  (5 of 5 items, run ``fast-whole-2``). The floorplan gives the kept M7
  bands the same places, and the floorplan and scan check with the grade's
  abstract passed;
* the host, MAC and AHB-Lite clocks, the port budgets, the resets, the scan
  ports and the shift mode's clock;
* the bump arrays and their feed points.

What changes for you:

* the core clock, 0.750 ns, with 22.5 ps of setup uncertainty, and every
  constraint derived from it: the crossings' ``set_max_delay`` of 375 ps and
  the reset ports' bound of 750 ps, in both modes' constraints;
* the clock trees. The grade's trees are longer: the models' longest tree
  path of ``clk_core`` grows from 260.0 to 330.8 ps at SS (203.4 to 271.5 ps
  at TT, 174.3 to 237.7 ps at FF), and the other clocks' trees, which the
  flow delays at their roots to arrive with the core tree in the shift mode,
  grow alike (``clk_host`` 286.0 to 358.7 ps at SS). ``scripts/targets``
  reads the insertion at the registers as 330.3 ps for ``clk_core`` and at
  most 331.9 ps at SS, within the 350 ps target. The port budgets count from
  the mean arrival at the registers, so every port arc moves with the
  trees: at SS the clock-to-output arcs are 15 to 146 ps later (``host_*``
  up to 146.0 ps, ``eth*`` up to 119.1 ps), the input setup arcs 48 to
  95 ps smaller and the input hold arcs 24 to 99 ps larger. Balance the
  chip's clock to the grade's models, not to release 1.1's;
* the timing models' internal minimum period of ``clk_core``, 704.6 ps at
  SS against the grade's 750 ps (856.6 ps in release 1.1);
* power. The total power at TT on the workload run rises from 167.7 to
  about 194 mW, most of it in the macros (165 mW by the sign-off command's
  split), and the static drop stays within 3% on the grade's grid (run
  record Fast grade and release 1.2);
* the synchronizers, whose flops are SLVT in the grade, and the scan chains,
  which hold the same 17,600 flops in new orders (16 chains of 1,100 flops,
  in ``txp.scan.rst`` of the grade's views). Test patterns made for release
  1.1 do not apply.

``make views`` writes the grade's views into ``build/fast/views/``. These
figures compare the working copy's grade views with release 1.1's by a
comparison of the Liberty tables outside the project's scripts.

Release 1.3, synchronizer ECO
-----------------------------

Release 1.3 replaces release 1.1 for 1.125 GHz parts. It is release 1.1's
routed database with every synchronizer flop swapped in place to SLVT and 27
hold cells on scan hops (Winterset-TXP specification, Synchronizer ECO). Its
function, RTL and synthesis are release 1.1's. With every writer at its full
rate, the synchronizers into ``clk_core`` now fail once in 7.3e21 s at SS,
against 3.9e5 s (4.5 days) in release 1.1, and its constraints bound every
crossing to or from ``clk_core`` to half the core period.

What stays as in release 1.1:

* the die and core outline, the ports, every pin's shape, layer and place,
  the pin order, every placed cell and its place, the clock trees and the
  netlist apart from the swapped flops, the hold cells and the 20 scan flops
  whose SI pin a hold cell now drives. The sign-off command's frozen check
  compared them with release 1.1's routed DEF and found nothing else changed
  (8 of 8 items, run ``eco2-whole-1``);
* the supply straps, the kept M7 bands and the abstract's pins and
  obstructions (floorplan and scan check with the 1.3 abstract, 93 of 93);
* the clocks, port budgets, resets, scan ports, the scan chains and their
  order (``txp.scan.rst``), so test patterns made for release 1.1 apply.

What changes for you:

* the constraints. Release 1.3's configuration sets ``CORE_PERIOD_PS`` =
  888.9, so both modes' constraints bound the crossings to or from
  ``clk_core`` to 444.45 ps, where release 1.1's read 888.9 ps. Read the
  hand-off SDC of ``build/eco2/views``, which ``make views`` writes with that
  setting, and set the same variable if you read the shared constraint
  files yourself;
* the timing models, slightly. Against release 1.1's models the setup arcs
  of the four reset ports fall by up to 16.4 ps at SS (10.6 ps at TT, 6.8 ps
  at FF), because each reset synchronizer's first stage is now SLVT. Every
  other functional arc moves by 1.0 ps at most and the scan arcs by 0.01 ps.
  These figures compare the working copy's views of both releases by a
  comparison of the Liberty tables outside the project's scripts; two tables
  that the writer gave with a different number of entries were not compared;
* the routed netlist, SPEF and GDS, with the 195 swapped flops and the
  ``eco2_hold_scan*`` cells. Power at TT stays at 167.7 mW and the static
  drop at 2.64%.

Release 1.3 is signed off: its whole sign-off run ``eco2-whole-1`` ended
SIGNOFF PASS (README, Releases).

Release 1.4, compact derivative
-------------------------------

Release 1.4 is release 1.3's function and timing on a die of at most
47,870 um2, for a chip whose floorplan allots the transmit packer about four
fifths of release 1.3's area. It is a new layout of release 1.1's source
from synthesis to GDS at 1.125 GHz, with SLVT synchronizers and release
1.3's constraints (Winterset-TXP specification, Compact derivative).
Release 1.8, on release 1.3's outline, is the 1.125 GHz product; take
release 1.4 only where the chip's allotment is 47,870 um2, and note that it
carries the seven faults that release 1.5 mends.

Outline and pins:

The die is 277.020 by 172.800 um (47,869.1 um2), with a core of 272.700 by
168.480 um inset by 2.16 um on every side, 624 rows. The wide side runs east
to west. Die coordinates in um, origin at the lower left corner:

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Edge
     - Layer
     - Ports
     - Place along the edge
   * - west
     - M4
     - ``host_rx_*``, ``host_req_*``, ``clk_host``, ``rst_host_n``
     - y from 2.364 to 170.460, 0.371 um apart; ``clk_host`` at 118.140,
       ``rst_host_n`` at 109.980
   * - east
     - M4
     - ``eth0_*``
     - y from 120.588 to 148.188
   * - east
     - M4
     - ``eth1_*``
     - y from 88.572 to 116.172
   * - east
     - M4
     - ``eth2_*``
     - y from 56.604 to 84.204
   * - east
     - M4
     - ``eth3_*``
     - y from 24.588 to 52.188
   * - east
     - M4
     - ``clk_mac``, ``rst_mac_n``
     - y = 87.372 and 85.404
   * - south
     - M5
     - ``ahb_*``, ``clk_ahb``, ``rst_ahb_n``
     - x from 39.564 to 98.940; ``clk_ahb`` at 47.772, ``rst_ahb_n`` at
       48.396
   * - south
     - M5
     - ``clk_core``, ``rst_core_n``
     - x = 138.492 and 140.508
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - x from 149.244 to 197.772
   * - north
     -
     - none
     -

Every edge keeps release 1.3's pin order: the same ports, in the same order
along each edge, as ``compact/pin_order.tsv`` lists them (written once from
release 1.3's routed DEF). Unlike release 1.3, whose pin placer chose the
order of the bits within each range, the order is now fixed by that table,
so it stays from one build to the next; the places differ from 1.3's, since
the edges are shorter. Each Ethernet port's pins face its own egress macro,
port 0 northmost. The pin shapes and layers are 1.3's (M4 on the west and
east edges, M5 on the south).

Routing resources kept for the chip: the three M7 bands keep a third of the
M7 tracks (1,419 of 4,261, 473 tracks or 30.272 um each) for the receive
path's buses, over the full die height, at x = 32.448 to 62.720, 123.392 to
153.664 and 214.272 to 244.544. They have moved with the outline: release
1.3's bands stood at 35.904 to 69.568, 137.088 to 170.752 and 238.208 to
271.872, 33.664 um each. The abstract leaves them open on M7 and blocks every other layer
of the block over the die.

Power: the supply pins are the M9 straps, 1.6 um wide, VDD and VSS
alternating at 2.7 um (5.4 um a net: 50 VDD and 51 VSS straps) over the die
height. The grid below takes the fast grade's steps (M7 straps at 5.4 um a
net outside the kept bands, M6 straps 0.416 um wide), since release 1.3's
grid dropped 3.38% on VSS on this outline. The drop analysis feeds each rail
from its own bump array at a pitch of 50 um, VDD and VSS 25 um apart, each
bump feeding 16 um of its nearest M9 strap: VDD bumps at x = 12.96, 61.56,
110.16, 164.16, 212.76 and 261.36 and y = 12.5, 62.5, 112.5 and 162.5 (24),
VSS bumps at x = 37.26, 85.86, 139.86, 188.46 and 237.06 and y = 37.5, 87.5
and 137.5 (15), the points that ``signoff/txp_compact.toml`` lists. Place
the chip's bumps so that each rail reaches the block at least this densely.

What stays as in release 1.3:

* the function, the RTL and the testbench (release 1.1's), the ports, their
  shapes and layers, and the pin order on every edge; the sign-off command's
  frozen check compared ports and pin order with release 1.3's routed DEF;
* the clocks, the port budgets, the resets, the scan ports and the shift
  mode's clock, and the constraints with ``CORE_PERIOD_PS`` = 888.9, which
  bound every crossing to or from ``clk_core`` to 444.45 ps;
* SLVT synchronizer flops and the MTBF target of 3.2e11 s into every domain.

What changes for you:

* the outline, the pins' places, the kept M7 bands' places and the supply
  straps, as above: the abstract, the routed netlist, the SPEF, the GDS and
  the three timing models of ``build/compact/views``, which ``make views``
  writes, each corner's model in a session of its own;
* the clock trees and port arcs, since the layout is new; balance the chip's
  clock to release 1.4's models, not to 1.3's;
* the scan chains, which hold the same 17,600 flops in new orders (16 chains
  of 1,100 flops, in ``txp.scan.rst`` of the views); test patterns made for
  release 1.3 do not apply;
* the clock trees' insertion at the registers: at most 286.6 ps at SS in any
  domain (``clk_core`` 286.6 ps, release 1.3 271.6 ps), 186.2 ps at FF;
* power and drop. The total power at TT on the workload run is 168.2 mW
  (release 1.3: 167.7 mW) on four fifths of the area, and the static drop
  on the derivative's grid is 1.96% on VDD and 2.53% on VSS (run
  ``compact-whole-2``), against 2.50% and 2.64% in release 1.3.

Release 1.4 is signed off: its whole sign-off run ``compact-whole-2`` ended
SIGNOFF PASS with the die area goal and the frozen table (README,
Releases).

Release 1.5
-----------

Release 1.5 replaced release 1.3 as the 1.125 GHz product, and release 1.6
replaced it (Release 1.6 below). It mends seven
faults of the source that releases 1.1 to 1.4 share and is laid out afresh
on release 1.3's place (Winterset-TXP specification, Release 1.5 layout).

What stays as in release 1.3:

* the die, the ports, every pin's shape, layer and place, the pin order and
  the M9 supply straps. The sign-off command's frozen check compared them
  with release 1.3's routed DEF and found nothing changed (5 of 5 items, run
  ``mend-whole-1``);
* the kept M7 bands, the supply pins and bump feed points, and the
  abstract's pins and obstructions (floorplan and scan check with the 1.5
  abstract, 94 of 94);
* the clocks, port budgets, resets, scan ports and the constraints, with
  ``CORE_PERIOD_PS`` = 888.9 as in release 1.3.

What changes for you:

* the function, as the interface description gives it. Express frames no
  longer carry idle words, a ``CONTROL`` write at a bulk frame's start no
  longer splits its preempt copy, an express frame behind an abandoned
  doorbell cuts a preemptable frame, a too-long doorbell never leaves as a
  good frame, a clean doorbell behind an error-ended or a one-beat doorbell
  keeps its 9 cycles and its slot, and an error word counts in
  ``FRAMES_ERROR`` once its port has sent it;
* the netlist, placement, clock trees and scan chains. The 16 chains keep
  their ports but not their order or lengths (1,108 to 1,109 flops), so
  generate test patterns again from ``txp.scan.rst``;
* the timing models, SPEF, netlist and GDS of ``build/txp/views``, which
  ``make views`` writes. Power at TT on the workload run is 169.2 mW
  (release 1.3: 167.7 mW), and the static drop is 2.52% on VDD and 2.64% on
  VSS (run ``mend-whole-1``), as in release 1.3 on the same grid.

Release 1.5 is signed off: its whole sign-off run ``mend-whole-1`` ended
SIGNOFF PASS with the frozen table (README, Releases).

Release 1.6
-----------

Release 1.6 replaced release 1.5 as the 1.125 GHz product, and release 1.7
replaced it (Release 1.7 below). It mends two faults of release 1.5's source
and is laid out afresh on the same place (Winterset-TXP specification,
Release 1.6 layout).

What stays as in releases 1.3 and 1.5:

* the die, the ports, every pin's shape, layer and place, the pin order and
  the M9 supply straps. The frozen check compared them with release 1.3's
  routed DEF and found nothing changed (5 of 5 items, run ``drop-whole-2``);
* the kept M7 bands, the supply pins and bump feed points, and the
  abstract's pins and obstructions (floorplan and scan check with the 1.6
  abstract, 94 of 94);
* the clocks, port budgets, resets, scan ports and the constraints.

What changes for you:

* the function, as the interface description gives it. At
  ``BUILDER_BYTES`` = 32, the width of every release, a preemptable frame
  whose data has arrived leaves whole when inline doorbells of its port are
  abandoned, but a decoder write that meets a builder read still stops the
  decoder for a cycle: behind four 256-byte inline doorbells for each other
  port and 96 completions, an idle port's doorbell reached the wire up to
  1.0 ns later than the host and egress sides and the stated wait allow.
  Its source at 16 bytes still loses such frames, and its decoder falls up
  to 6.5 ns behind in the same traffic. Release 1.7 mends both;
* the netlist, placement, clock trees and scan chains. The 16 chains keep
  their ports (1,108 to 1,109 flops), so generate test patterns again from
  ``txp.scan.rst``;
* the timing models, SPEF, netlist and GDS of ``build/txp/views``. Power at
  TT on the workload run is 168.9 mW, and the static drop is 2.52% on VDD
  and 2.65% on VSS (run ``drop-whole-2``). In the flat SDC's fresh timing
  session the worst functional setup path reads 14.2 ps better than in the
  block's own timing, at two gates in a row whose inputs share a net, which
  the router's timer takes as switching together.

Release 1.6 is signed off: its whole sign-off run ``drop-whole-2`` ended
SIGNOFF PASS with the frozen table (README, Releases).

Release 1.7
-----------

Release 1.7 replaced release 1.6 as the 1.125 GHz product, and release 1.8
replaces it (Release 1.8 below). It mends two
faults that release 1.6's source shows at 16 bytes of builder width, in the
RTL that both widths share, and is laid out afresh on the same place
(Winterset-TXP specification, Release 1.7 layout).

What stays as in releases 1.3, 1.5 and 1.6:

* the die, the ports, every pin's shape, layer and place, the pin order and
  the M9 supply straps. The frozen check compared them with release 1.3's
  routed DEF and found nothing changed (5 of 5 items, run ``feed-whole-1``);
* the kept M7 bands, the supply pins and bump feed points, and the
  abstract's pins and obstructions (floorplan and scan check with the 1.7
  abstract, 94 of 94);
* the clocks, port budgets, resets, scan ports, the constraints and the
  register map.

What changes for you:

* the function, as the interface description gives it. At either builder
  width a preemptable frame whose data has arrived leaves whole when inline
  doorbells of its port are abandoned, and the decoder keeps the stated
  host-crossing wait while the builder reads inline beats: a write that
  meets a read no longer stops it. An abandoned doorbell still counts in
  its port's ``FRAMES_ERROR``, now when its slot is freed rather than after
  the frames staged ahead of it;
* the netlist, placement, clock trees and scan chains. The 16 chains keep
  their ports (1,125 to 1,126 flops; 18,013 in all, with the inline store's
  second write entry), so generate test patterns again from
  ``txp.scan.rst``;
* the timing models, SPEF, netlist and GDS of ``build/txp/views``. Power at
  TT on the workload run is 168.8 mW, and the static drop is 2.53% on VDD and
  2.65% on VSS (run ``feed-whole-1``).

Release 1.7 is signed off: its whole sign-off run ``feed-whole-1`` ended
SIGNOFF PASS with the frozen table (README, Releases). Its source still
loses a clean inline frame behind one whose last beat comes late at the
moment its lead runs out (16 bytes), can end a preemptable frame whose data
has arrived while express starts of other ports wait (16 bytes), and drops
an inline doorbell taken just after a MAC reset's edge A (both widths);
release 1.8 mends all three.

Release 1.8
-----------

Release 1.8 replaces release 1.7 as the 1.125 GHz product. It mends three
faults of release 1.7's source, in the RTL that both widths share, and is
laid out afresh on the same place (Winterset-TXP specification, Release 1.8
layout).

What stays as in releases 1.3 and 1.5 to 1.7:

* the die, the ports, every pin's shape, layer and place, the pin order and
  the M9 supply straps. The frozen check compared them with release 1.3's
  routed DEF and found nothing changed (5 of 5 items, run ``turn-whole-1``);
* the kept M7 bands, the supply pins and bump feed points, and the
  abstract's pins and obstructions (floorplan and scan check with the 1.8
  abstract, 94 of 94);
* the clocks, port budgets, resets, scan ports, the constraints and the
  register map.

What changes for you:

* the function, as the interface description gives it. A clean inline
  frame behind one that the staging logic ends for a late last beat is sent;
  a preemptable frame whose data has arrived is fed ahead of waiting express
  starts of other ports, which then wait at most three plans more, within
  the contended latency bounds; and the core takes a MAC reset within the 4
  ``clk_core`` edges of A+1 that the interface gives (at the 2nd, the 3rd if
  a synchronizer settles late), so an inline doorbell whose first beat is
  taken after edge A waits through the flush and is sent after it;
* the netlist, placement, clock trees and scan chains. Each egress crossing
  has one more synchronizer flop into the core (the MAC side's reset, 204
  synchronizer flops in all). The 16 chains keep their ports (1,127 to 1,128
  flops; 18,033 in all), so generate test patterns again from
  ``txp.scan.rst``;
* the timing models, SPEF, netlist and GDS of ``build/txp/views``. Power at
  TT on the workload run is 169.6 mW, and the static drop is 2.52% on
  VDD and 2.65% on VSS (run ``turn-whole-1``).

Release 1.8 is signed off: its whole sign-off run ``turn-whole-1`` ended
SIGNOFF PASS with the frozen table (README, Releases).

What was run
------------

The figures of the sections before Release 1.1 come from the ``trees-hold``
layout (RTL at commit b83f25b, flow at commit 134e8b6): the sign-off
command's whole run ``signoff-whole-3`` (both modes, SS, TT and FF),
``scripts/targets`` for the clock trees, ``make view-checks`` for the views,
and ``make views`` for the scan chains. Those of Release 1.1 come from run
``eco1-whole-7`` and the views of ``eco1-clean-3``, and those of Release 1.2
from the grade's final layout (commit 4f9593b): the views and
``scripts/targets`` in the working copy (``fast-checks-3``) and the sign-off
run of ``make signoff`` from a clean checkout (``fast-clean-1``). The
fresh-session figures for the views come from ``make view-checks`` on
release 1.1's views and the grade's. Those of Release 1.4 come from the
sign-off run ``compact-whole-2``, ``scripts/targets`` and the views of the
derivative's layout in the working copy (``compact-checks-1``); its views
were not compared with release 1.3's. Those of Release 1.5 come from the
sign-off run ``mend-whole-1`` and the project's own scripts on its layout in
the working copy (``mend-checks-1``); its views were not compared with
release 1.3's. Those of Release 1.6 come from the sign-off run
``drop-whole-2`` and the project's own scripts on its layout in the working
copy (``drop-checks-1``); its views were not compared with release 1.5's.
Those of Release 1.7 come from the sign-off run ``feed-whole-1`` and the
project's own scripts on its layout in the working copy (``feed-checks-1``);
its views were not compared with release 1.6's. Those of Release 1.8 come
from the sign-off run ``turn-whole-1`` and the project's own scripts on its
layout in the working copy (``turn-checks-1``); its views were not compared
with release 1.7's. A chip-level route over the abstract, a chip-level drop analysis
and timing of the block inside a chip were not run. The shift mode was timed
only inside the block, with the one scan clock at all four ports at once.
