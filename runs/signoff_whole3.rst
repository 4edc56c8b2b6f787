Third whole sign-off run
========================

The ``trees-hold`` layout (RTL at commit b83f25b, whose netlist equals that of
the freeze at 761bab8 byte for byte, flow at commit 134e8b6) went through
``signoff run signoff/txp.toml -j 6 --record`` with every check, in both modes
and at every corner, in 70 minutes (run ``signoff-whole-3``, folder
``build/signoff/whole3``). It wrote ``runs/signoff.csv`` and ended in::

  SIGNOFF PASS txp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No ``[[retimed]]`` entry stands in the configuration, and ``signoff/pending``
is empty.

What changed since the second run
---------------------------------

==========  ===================================  ===================================
Check       Second run (``grid-5.4``)            Third run (``trees-hold``)
==========  ===================================  ===================================
rtl         passed with three register groups    17,202 proved, 131 by random runs
            under ``[[retimed]]``                with 0 differences, no entry
setup       +107.0 ps (func, SS)                 +113.5 ps (func, SS)
hold        +5.6 ps (shift, FF)                  +2.9 ps (func and shift, FF)
clock       core 306, host 325, MAC 308,         core 245, host 247, MAC 230,
arrival SS  AHB 317 ps (mean)                    AHB 248 ps (mean)
drop        VDD 2.49%, VSS 2.72%                 VDD 2.50%, VSS 2.64%
power       164.6 mW at TT                       167.3 mW at TT
placed      76,189                               68,684
cells
mutants     26 of 30, 14 of 20                   27 of 30, 15 of 20
==========  ===================================  ===================================

The report's lines for the worst slacks and the drop were::

  setup/func/SS | 0.11354 ns, u_regs.count_high_q[18][0]$_SDFF_PP0_/QN to u_regs.count_high_q[18][15]$_SDFF_PP0_/D
  hold/func/FF  | 0.002877 ns, u_builder.g_port[2].u_staging.eg_wr_data[44]$_DFFE_PP_/QN to g_port[2].u_egress.u_ram.u_macro/wdata_in[44]
  hold/shift/FF | 0.002877 ns, (the same path)
  drop/VDD | 2.495 % (at most 3), 17.5 mV at g_port[2].u_egress.u_ram.u_macro (287.464, 81.12)
  drop/VSS | 2.641 % (at most 3), 18.5 mV at u_host_rx.g_ram[3].u_ram.u_macro (20.38, 65.088)

The worst hold path ends on a macro data pin. The flow's own timing of the
same layout read 5.1 ps there, and the trim kept 7 ps in the flow's timer, so
the sign-off command's extraction reads this pin about 2 ps tighter than the
flow's. Clock power rose from 11.8 to 14.7 mW with the SLVT clock gates.

The project's own scripts on the same layout
--------------------------------------------

Each passed, except the fresh-session check of the flat SDC, and each was run
once on a bad input made from this layout:

=====================  ======================================  ======================================
Script                 Result                                  Bad input
=====================  ======================================  ======================================
``make equiv           routed netlist proved equal to the RTL  not run again on this layout
EQUIV_STAGE=trim``
floorplan and scan     82 of 82, and with the abstract 93 of   a turned macro and a host pin moved
check                  93                                      east failed (``floorplan_bad.sh``);
                                                               the bloated abstract failed 3 bands
                                                               (92 passed, 1 failed)
scan shift simulation  16 of 16 chains                         two exchanged positions failed one
                                                               chain (15 passed, 1 failed)
reset check            RTL and netlist views pass              MAC reset held off: both views fail,
                                                               1,564 unknown values in the netlist
layout targets         35 of 35 met                            M7 bands removed: 34 met, 1 missed
view checks            models within 1.2 ps in 72 arcs; SDC    clk_core uncertainty changed in the
                       control equal to the flow; fresh sta    flat SDC: fails (run on the
                       4.9 ps off on func setup and 13.6 ps    ``trees-hold-1`` views)
                       on shift hold: fail, a listed miss
=====================  ======================================  ======================================

The causes of the fresh session's differences are in the run record Hand-off
views against the block's own timing. ``make view-checks`` therefore exits
1, and so does ``make signoff``, although every other step of it passes.

Not checked
-----------

The DRC deck ran on 124 of the die's 620 windows, as the command draws them,
and 89,078 markers lie in 15 rules that stock blocks break too, which the
command does not judge. A second draw of windows on the same layout
(``signoff run --only drc --seed 2``) also found no violation in its 124
windows, with 83,982 markers in the same 15 rules. Which windows the two draws
share was not worked out.
ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins and extracted no device (0 opens in 72,678 nets, 0 shorts). The SRAMs
are black boxes in both, with typical timing views and assumed powers, so
every figure that touches them is an estimate.
