Hand-off views against the block's own timing
=============================================

These runs judge the hand-off views that ``make views`` writes from the
routed database of run ``grid-5.4`` (RTL 761bab8), built into
``build/viewwork/txp`` with ``make BUILD=build/viewwork/txp THREADS=2 views``
(route and stitch stages linked read only, ``-o`` on the routed database).
``make view-checks`` runs both comparisons below, and ``make signoff`` calls
it after the other project checks.

Extractions
-----------

Every timing view holds the functional mode. The one ``txp.spef`` comes from
the abstract session of ``flow/views.tcl``: the router's own extraction with
the kit's ``rcx_patterns.rules`` (one rule set, no corners), 79,060 nets and
625,660 coupling capacitances, with the resistance of M8, M9 and V9 guessed by
the router from their sizes. The SS, TT and FF models are each written in a
session of their own that loads only that corner's libraries and reads this
same SPEF, so the three models differ in cells only, not in wires. Each
mode's flat SDC (``txp.func.sdc``, ``txp.shift.sdc``) is written in the same
abstract session, at SS, before that session reads any wires back, so its
reference pins for the port budgets were chosen without the extracted wires.
The flow's own route report extracts again (``extract_parasitics
-for_timing``), and the sign-off command extracts with OpenROAD from its own
database (80,179 nets, 1,028,487 coupling capacitances, one SPEF for all three
corners). None of these is the views' SPEF.

Timing models against the block
-------------------------------

``scripts/compare_views`` times the block in sta, in one session a corner,
from ``txp.v``, ``txp.spef`` and ``txp.func.sdc`` with that corner's kit
Liberty. For each arc it takes the block's worst path and states it as the
model does, from the port's pin and from the clock port's pin. It then reads
the model's table at the block's own clock slew, data slew and load (5 fF).
The models' setup and hold arcs hold the on-chip-variation derates. Their
clock-to-output and clock tree arcs do not, so a chip session with the same
``set_timing_derate`` puts the derates on them. The script does the same
(early 0.95, late 1.05, read from the SDC) before it compares. Without this
step the late arcs were 15 to 27 ps under the block and the early ones 10 to
24 ps over it. Clock insertion is compared on the rising edge only. The script
fails on a missing or unparsed arc and on a difference over 3 ps, which is
what reading a table linearly between its load points can cost. The run
(work folder ``build/viewwork/compare``, 4 minutes on two threads) passed::

  Corner SS
  arc                                     edge  model ps  block ps  diff ps  clock slew  data slew / load
  setup host_rx_tdata[0] / clk_host       rise   -142.10   -142.10    +0.00        14.1              14.0
  setup host_rx_tdata[0] / clk_host       fall   -128.73   -128.74    +0.01        14.1              15.4
  hold host_rx_tdata[0] / clk_host        rise    217.67    217.64    +0.03        14.5              13.5
  hold host_rx_tdata[0] / clk_host        fall    212.64    212.60    +0.04        14.5              15.1
  setup ahb_hwdata[0] / clk_ahb           rise   -166.32   -166.34    +0.02        13.6              13.6
  setup ahb_hwdata[0] / clk_ahb           fall   -159.09   -159.11    +0.02        13.6              15.1
  hold ahb_hwdata[0] / clk_ahb            rise    241.07    241.01    +0.06        14.0              13.1
  hold ahb_hwdata[0] / clk_ahb            fall    239.78    239.72    +0.07        14.0              14.8
  output_late eth0_txd[0] / clk_mac       rise    541.98    543.16    -1.18        13.9              5 fF
  output_late eth0_txd[0] / clk_mac       fall    547.61    548.71    -1.10        13.9              5 fF
  output_early eth0_txd[0] / clk_mac      rise    475.52    477.39    -1.87        13.4              5 fF
  output_early eth0_txd[0] / clk_mac      fall    481.51    483.21    -1.70        13.4              5 fF
  output_late host_rx_tready / clk_host   rise    541.98    541.50    +0.48        14.5              5 fF
  output_late host_rx_tready / clk_host   fall    532.88    532.58    +0.30        14.5              5 fF
  output_early host_rx_tready / clk_host  rise    474.15    474.45    -0.30        14.1              5 fF
  output_early host_rx_tready / clk_host  fall    466.86    467.23    -0.36        14.1              5 fF
  insertion_max clk_core                  rise    339.25    338.39    +0.86        21.1
  insertion_min clk_core                  rise    267.24    266.66    +0.58        20.0
  insertion_max clk_host                  rise    351.50    351.39    +0.11        14.5
  insertion_min clk_host                  rise    299.17    299.07    +0.10        14.1
  insertion_max clk_mac                   rise    331.31    331.18    +0.13        13.9
  insertion_min clk_mac                   rise    283.96    283.86    +0.10        13.4
  insertion_max clk_ahb                   rise    338.03    337.87    +0.16        14.0
  insertion_min clk_ahb                   rise    294.37    294.26    +0.11        13.6

  Corner TT
  arc                                     edge  model ps  block ps  diff ps  clock slew  data slew / load
  setup host_rx_tdata[0] / clk_host       rise   -124.51   -124.53    +0.03         9.5               9.4
  setup host_rx_tdata[0] / clk_host       fall   -122.27   -122.29    +0.02         9.5               9.8
  hold host_rx_tdata[0] / clk_host        rise    175.96    175.95    +0.02         9.7               9.1
  hold host_rx_tdata[0] / clk_host        fall    180.84    180.81    +0.03         9.7               9.6
  setup ahb_hwdata[0] / clk_ahb           rise   -136.34   -136.38    +0.04         9.2               9.2
  setup ahb_hwdata[0] / clk_ahb           fall   -136.28   -136.31    +0.03         9.2               9.6
  hold ahb_hwdata[0] / clk_ahb            rise    188.88    188.85    +0.04         9.4               8.9
  hold ahb_hwdata[0] / clk_ahb            fall    194.50    194.47    +0.04         9.4               9.4
  output_late eth0_txd[0] / clk_mac       rise    394.27    395.09    -0.82         9.4              5 fF
  output_late eth0_txd[0] / clk_mac       fall    396.75    397.53    -0.78         9.4              5 fF
  output_early eth0_txd[0] / clk_mac      rise    347.27    348.33    -1.07         9.1              5 fF
  output_early eth0_txd[0] / clk_mac      fall    349.96    351.02    -1.06         9.1              5 fF
  output_late host_rx_tready / clk_host   rise    395.23    394.99    +0.24         9.7              5 fF
  output_late host_rx_tready / clk_host   fall    392.33    392.16    +0.17         9.7              5 fF
  output_early host_rx_tready / clk_host  rise    347.22    347.43    -0.21         9.5              5 fF
  output_early host_rx_tready / clk_host  fall    344.93    345.13    -0.20         9.5              5 fF
  insertion_max clk_core                  rise    264.05    263.11    +0.93        14.1
  insertion_min clk_core                  rise    204.58    203.88    +0.70        13.4
  insertion_max clk_host                  rise    267.59    267.50    +0.10         9.7
  insertion_min clk_host                  rise    227.55    227.48    +0.07         9.5
  insertion_max clk_mac                   rise    256.04    255.92    +0.12         9.4
  insertion_min clk_mac                   rise    218.30    218.19    +0.11         9.1
  insertion_max clk_ahb                   rise    256.49    256.35    +0.13         9.4
  insertion_min clk_ahb                   rise    224.54    224.45    +0.09         9.2

  Corner FF
  arc                                     edge  model ps  block ps  diff ps  clock slew  data slew / load
  setup host_rx_tdata[0] / clk_host       rise   -112.32   -112.35    +0.03         7.0               6.9
  setup host_rx_tdata[0] / clk_host       fall   -115.01   -115.04    +0.03         7.0               6.9
  hold host_rx_tdata[0] / clk_host        rise    155.65    155.61    +0.04         7.1               6.7
  hold host_rx_tdata[0] / clk_host        fall    161.93    161.86    +0.07         7.1               6.7
  setup ahb_hwdata[0] / clk_ahb           rise   -120.70   -120.73    +0.04         6.7               6.7
  setup ahb_hwdata[0] / clk_ahb           fall   -124.42   -124.46    +0.04         6.7               6.7
  hold ahb_hwdata[0] / clk_ahb            rise    161.16    161.12    +0.04         6.9               6.5
  hold ahb_hwdata[0] / clk_ahb            fall    166.02    165.98    +0.04         6.9               6.6
  output_late eth0_txd[0] / clk_mac       rise    312.05    312.53    -0.48         6.9              5 fF
  output_late eth0_txd[0] / clk_mac       fall    313.18    313.73    -0.55         6.9              5 fF
  output_early eth0_txd[0] / clk_mac      rise    275.71    276.53    -0.82         6.7              5 fF
  output_early eth0_txd[0] / clk_mac      fall    276.92    277.79    -0.86         6.7              5 fF
  output_late host_rx_tready / clk_host   rise    313.30    313.11    +0.19         7.1              5 fF
  output_late host_rx_tready / clk_host   fall    312.76    312.57    +0.19         7.1              5 fF
  output_early host_rx_tready / clk_host  rise    275.99    276.22    -0.23         7.0              5 fF
  output_early host_rx_tready / clk_host  fall    275.64    275.86    -0.21         7.0              5 fF
  insertion_max clk_core                  rise    222.61    221.68    +0.93        10.4
  insertion_min clk_core                  rise    169.58    168.90    +0.68         9.9
  insertion_max clk_host                  rise    223.48    223.36    +0.11         7.1
  insertion_min clk_host                  rise    187.18    187.10    +0.08         7.0
  insertion_max clk_mac                   rise    214.29    214.17    +0.11         6.9
  insertion_min clk_mac                   rise    181.02    180.92    +0.10         6.7
  insertion_max clk_ahb                   rise    212.84    212.71    +0.12         6.9
  insertion_min clk_ahb                   rise    185.50    185.41    +0.09         6.7

  compare_views: 72 arcs compared, 0 missing, 0 over 3 ps
  compare_views: PASS

The largest differences, up to 1.9 ps at ``eth0_txd[0]``, are on the
clock-to-output arcs, whose load axis at ``eth0_txd[0]`` steps from 2.88 to
23.04 fF around the 5 fF load.

Flat constraints in a fresh sta
-------------------------------

``scripts/check_view_sdc`` times each mode at SS twice. The flow's session is
the router reading the routed database, the views' SPEF and then the mode's
own SDC from ``constraints/``, with the port budgets taken from the wires, as
``scripts/targets.tcl`` does. The views' session is the open ``sta`` with
``-no_init``, the kit's Liberty, ``txp.v``, ``txp.spef`` and the flat SDC,
which the script first checks for any ``source``, ``load`` or path under
``/opt``. It compares the worst setup and hold slacks, and also the worst of
every path group, of the paths from the inputs and of those to the outputs.
The tolerance is 1 ps. A control session reads the flat SDC into the
router's timer, which tells a fault of the written constraints from a
difference between the two timers. The run (work folder
``build/viewwork/view_sdc``, 2 minutes on two threads) failed::

  mode   figure                      flow ps  views ps   diff ps  control ps  control diff ps
  func   worst setup                 102.985   104.460    +1.475     102.985           +0.000
  func   worst hold                   25.058    25.053    -0.005      25.058           +0.000
  func   setup clk_ahb               585.790   586.117    +0.327     585.483           -0.307
  func   setup clk_core              102.985   104.460    +1.475     102.985           +0.000
  func   setup clk_host              160.168   152.005    -8.163     151.986           -8.182
  func   setup clk_mac              1063.960  1072.960    +9.000    1063.960           +0.000
  func   setup path delay            501.852   501.877    +0.025     501.852           +0.000
  func   hold clk_ahb                 43.746    44.470    +0.724      44.450           +0.704
  func   hold clk_core                25.058    25.053    -0.005      25.058           +0.000
  func   hold clk_host                39.833    39.837    +0.004      39.833           +0.000
  func   hold clk_mac                 46.919    46.900    -0.019      46.919           +0.000
  func   setup clk_ahb, inputs       585.790   586.117    +0.327     585.483           -0.307
  func   setup clk_host, inputs      160.168   152.005    -8.163     151.986           -8.182
  func   setup path delay, inputs    815.171   815.171    +0.000     815.171           +0.000
  func   hold clk_ahb, inputs         43.746    44.470    +0.724      44.450           +0.704
  func   hold clk_host, inputs        67.716    71.555    +3.839      71.557           +3.841
  func   setup clk_ahb, outputs      603.029   612.758    +9.729     599.135           -3.894
  func   setup clk_host, outputs     262.866   283.229   +20.363     266.707           +3.841
  func   setup clk_mac, outputs     1197.724  1215.043   +17.319    1198.196           +0.472
  func   setup path delay, outputs  1551.089  1551.129    +0.040    1551.089           +0.000
  func   hold clk_ahb, outputs       120.236   133.525   +13.289     119.929           -0.307
  func   hold clk_host, outputs      109.668   117.921    +8.253     101.486           -8.182
  func   hold clk_mac, outputs       112.260   128.203   +15.943     113.749           +1.489
  shift  worst setup                 815.171   815.171    +0.000     815.171           +0.000
  shift  worst hold                   25.058    33.151    +8.093      25.058           +0.000
  shift  setup clk_scan             1892.846  2179.200  +286.354    1892.846           +0.000
  shift  setup path delay            815.171   815.171    +0.000     815.171           +0.000
  shift  hold clk_scan                25.058    33.151    +8.093      25.058           +0.000
  shift  setup clk_scan, inputs     3504.453      none   missing    3503.257           -1.196
  shift  setup path delay, inputs    815.171   815.171    +0.000     815.171           +0.000
  shift  hold clk_scan, inputs        30.451      none   missing      30.911           +0.460
  shift  setup clk_scan, outputs    3360.841      none   missing    3361.301           +0.460
  shift  hold clk_scan, outputs       85.412      none   missing      84.217           -1.195

  check_view_sdc: 33 figures compared, 19 off by more than 1 ps or missing
  check_view_sdc: FAIL

This failure stays in as a listed miss, and three causes are visible.

- Timers. With the flat SDC in the router's timer (control), every worst
  figure and every register-to-register group equals the flow's to the
  thousandth of a ps. In sta the functional worst setup comes out 1.475 ps
  higher on the same wires, and clk_mac 9.0 ps higher. This is a difference
  between the two timers' delay calculation, not a fault of the SDC.
- Reference pins. The port groups differ in the control session too, by up
  to 8.2 ps (clk_host inputs and outputs), because the flat SDC names the
  registers that were nearest the mean arrival before the wires were read.
  The chip sees budgets up to 8.2 ps off the block's own.
- Shift mode. With ``scan_en`` held at 1, sta times no path into a
  flop's functional input, so the groups from inputs and to outputs are empty
  and its worst clk_scan setup is a different path (2,179.2 ps against
  1,892.8 ps through ``scan_lockup_15_467``). Its worst shift hold is 8.1 ps
  higher than the flow's. The router's timer keeps those paths.

Scan chains
-----------

``scripts/describe_scan`` traces each chain back from its ``scan_out`` port
through buffers, inverters, flops (``SI``) and lockup latches (``D``) to a
``scan_in`` port, finds each element's clock port through the tree and the
clock gates, checks each flop's ``SE`` back to ``scan_en`` and compares the
chains flop by flop with the stitch's list. On the routed netlist it passed
in 5 seconds and wrote ``txp.scan.rst``: 16 chains of 1,083 or 1,084 flops
(17,333 in all, none left out), 14 chains within clk_core, and three hops,
each with its lockup latch:

.. list-table::
   :header-rows: 1

   * - Chain
     - Domains in shift order
     - Lockup latch, clocked by
   * - 0 to 13
     - clk_core
     - none needed
   * - 14
     - clk_core 983, clk_host 100
     - ``scan_lockup_14_983``, clk_core
   * - 15
     - clk_host 467, clk_mac 530, clk_ahb 87
     - ``scan_lockup_15_467``, clk_host, and ``scan_lockup_15_997``, clk_mac

Chain ``N`` runs from ``scan_in[N]`` to ``scan_out[N]``. The shift mode's
clock is clk_scan, 5,000 ps, on all four clock ports, with ``scan_en`` at 1
(0 in the functional mode), and every chained flop's ``SE`` comes from
``scan_en`` through at most 12 buffers.

Bad inputs
----------

Each check was run once on a damaged input (folder ``build/viewwork/bad``):

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Result
   * - describe_scan
     - ``SI`` of ``u_arbiter.entry_next[44]`` (chain 5) moved to its ``D`` net
     - exit 2, chain 5 joins chain 4 at ``u_decode.exp_slot[0]``
   * - describe_scan
     - ``SI`` of ``u_host_req.entry_q[2][55]`` (chain 7) moved to a NAND2 output
     - exit 2, chain 7 is broken, it passes ``NAND2x1_ASAP7_75t_R``
   * - describe_scan
     - the input buffer of ``scan_in[3]`` fed from ``rst_core_n``
     - exit 2, chain 3 ends off a scan input, at port ``rst_core_n``
   * - compare_views
     - TT model: the setup group of ``host_rx_tdata[0]`` renamed; FF model:
       the hold rise table of ``ahb_hwdata[0]`` raised by 5 ps
     - exit 1, two arcs missing and one 5.04 ps over
   * - check_view_sdc
     - ``txp.func.sdc`` with clk_core's setup uncertainty at 37 ps, not 27
     - exit 1, func worst setup 94.460 ps against 102.985 ps (control
       92.985 ps, exactly 10 ps down)

On the trees-hold layout
------------------------

The first layout of the shallower trees and the hold trim (``trees-hold-1``,
flow at 5ef2bca) showed two faults of the checks and one of the views, each
fixed at its cause, and differences between the timers that stay on the
final ``trees-hold`` layout.

- The core tree's root is now a BUFx16f. The BUFx4 that the constraints put
  on each clock port slows its edge, and the root buffer with it, which
  taking off the driver's own delay does not undo: the models' insertion of
  ``clk_core`` differed from the block's by 9.4 to 11.4 ps at every corner.
  With the clock ports undriven in the block's session, as the models are
  written, every insertion arc agrees within 0.06 ps. The other arcs keep
  the constraints' drivers (commit 9c0271c).
- The flat SDCs named their port budgets' reference pins before the wires
  were read. ``flow/views.tcl`` now reads the SPEF back first, and the control
  session (the flat SDC in the flow's own timer) then matches the flow in all
  33 figures, against up to 8.2 ps before (commit 65c168f).
- The SDC check now judges every control figure and each mode's worst setup
  and hold in the fresh sta session, as the hand-off asks, and shows the
  fresh session's other groups for reference.

Results of ``make view-checks`` on ``trees-hold`` (flow at 134e8b6), the
same in the working copy and in ``make signoff`` from a clean checkout:

================================  ========  ==========  ============
Figure at SS                      Flow, ps  Fresh sta   Difference
================================  ========  ==========  ============
func worst setup                  100.058   104.945     +4.887
func worst hold                   21.721    21.756      +0.036
shift worst setup                 819.043   819.040     -0.003
shift worst hold                  21.721    35.369      +13.649
================================  ========  ==========  ============

The models match the block in 72 arcs at SS, TT and FF within 1.13 ps
(``compare_views: PASS``). The control session gives the flow's figure in
every one of the 33 rows. The SDC check fails on the functional mode's worst
setup and on the shift mode's worst hold, and this stays a listed miss. In
the shift mode ``scan_en`` is held at 1, and OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1. The fresh session
therefore times none of the registers behind the 2,559 clock gates in shift:
a path report through the gates' outputs found no path, and a gated flop's
scan input on the flow's worst hold path, ``u_decode.abort_pending_slot[1]``
on the ``trees-hold-2`` layout, had none either. The control session, the
flow's timer and the sign-off command time them. The functional mode's worst
setup path (``clk_core``) comes out 4.9 ps better in the fresh session, and
several port groups differ by 8 to 17 ps between the timers (for example func
hold ``clk_mac`` outputs, +16.5 ps), while the control matches them exactly.
The cause in the timers was not traced. On the ``trees-hold-2`` layout the
functional worst setup had agreed within 0.4 ps.

Bad inputs, made from the views of the ``trees-hold-1`` layout:

- ``check_view_sdc`` with clk_core's setup uncertainty at 37 ps in the flat
  func SDC: exit 1, control func worst setup -10.000 ps and the fresh session
  -9.404 ps.
- ``compare_views`` with the driving cell of ``clk_mac`` taken out of the flat
  func SDC: it stops, having found 3 driving cells on the 4 clock ports.

Not checked
-----------

The falling-edge insertion and the other ports' arcs were not compared. The
timing models were compared with sta only, not with the router's timer. The
cause of the timer difference of 1.5 ps was not traced to a stage of the
delay calculation. The scan description does not check the polarity of the
data along a chain, which the scan shift simulation covers.
