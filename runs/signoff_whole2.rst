Second whole sign-off run
=========================

The layout of flow run ``grid-5.4`` (RTL frozen at commit 761bab8, flow at
commit ea7b005, with M8 and M9 straps every 5.4 um) went through
``signoff run signoff/txp.toml -j 6 --record`` with every check, in both modes
and at every corner, in 93 minutes. Its output folder was
``build/signoff/txp2``, and it wrote ``runs/signoff.csv``. It ended in::

  SIGNOFF PASS txp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed since the first run
--------------------------------

=========  =====================================  ==============================
Check      First run (``rtl-freeze``)             Second run (``grid-5.4``)
=========  =====================================  ==============================
ir         VDD 5.49%, VSS 6.50%: fail             VDD 2.49%, VSS 2.72%: pass
coverage   smoke failed in the coverage build     99.17% lines, 98.15% branches
mutants    22 of 30, 13 of 20: fail               26 of 30, 14 of 20: pass
rtl        375 registers differ: fail             17,202 proved, 131 by random
                                                  runs with 0 differences: pass
setup      +79.3 ps                               +107.0 ps
hold       +8.3 ps                                +5.6 ps
power      164.3 mW at TT                         164.6 mW at TT
=========  =====================================  ==============================

The report's lines for the drop were::

  drop/VDD | 2.4896 % (at most 3), 17.4 mV at g_port[2].u_egress.u_ram.u_macro (287.464, 81.12)
  drop/VSS | 2.7159 % (at most 3), 19 mV at clkbuf_leaf_270_clk_core (27.108, 44.82)

and for the worst slacks::

  setup/func/SS | 0.10701 ns, u_builder.bulk_arrived_q[2]$_DFF_P_/QN to u_builder.g_port[0].u_context.plan_valid$_SDFF_PP0_/D
  hold/func/FF  | 0.006983 ns, g_port[2].u_egress.control_q[4][4]$_DFFE_PP_/QN to g_port[2].u_egress.control_q[52][2]$_DFFE_PP_/SI
  hold/shift/FF | 0.005573 ns, ahb_hwrite to u_regs.write_q$_DFFE_PP_/D

The denser upper grid also raised the clock trees' insertion delay by about
30 ps (core 329 ps and host 337 ps at SS, against 302 and 299 ps before, as
``scripts/targets`` measures it), which is still under the 350 ps limit. The
trees themselves were built alike (9 levels and about 2,750 buffers in the
core tree). The cause was not traced further; the extra capacitance of the
wider M8 over the M7 clock wires is the likely one.

The project's own scripts passed on the same layout: the floorplan and scan
check (82 of 82), the scan shift simulation (16 of 16 chains), the reset
check (RTL and synthesized netlist, 3,064 checks with no unknown), the layout
targets (35 of 35 met) and the equivalence of the routed netlist to the RTL.
Each was run again on a bad input made from this layout, and each failed as
it must:

=================================  ==============================================
Case                               Result
=================================  ==============================================
``tests/cases/floorplan_bad.sh``   a turned macro and a host pin on the east edge
                                   failed the keep-out, orientation and pin-side
                                   checks
``tests/cases/scan_chain_swap.sh`` two exchanged positions failed chain 0
                                   (15 passed, 1 failed)
``tests/cases/targets_bad.sh``     the M7 bands removed: 34 met, 1 missed, exit 1
``scripts/xprop_sim --hold-off``   the MAC reset never asserted: 1,564 unknown
                                   values on the synthesized netlist, exit 1
=================================  ==============================================

With the MAC reset held off, the reset check's RTL view still passed, and
only its netlist view failed. The cause was not traced.

Clean rebuild
-------------

``make signoff`` then ran from a clean checkout of commit 069945a, with an
empty build folder, in 76 minutes. It synthesized and laid out the block
again, and its routed DEF and synthesized netlist were identical, byte for
byte, to those that this run judged. Its sign-off run ended in::

  SIGNOFF PASS txp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check now comparing against ``runs/signoff.csv`` (17 of 17
figures within 2%), and every one of the project's own scripts passed
(equivalence proved, 82 of 82 floorplan and scan checks, 16 of 16 chains, 2 of
2 reset-check views, 35 of 35 targets).

Two more draws of DRC windows (``--only drc --seed 2`` and ``--seed 3``) on
the same layout also found no violation in their 124 windows each. Which
windows the three draws share was not worked out.

Not checked
-----------

The DRC deck ran on 124 of the die's 620 windows, as the command draws them,
and 89,018 markers lie in 15 rules that stock blocks break too, which the
command does not judge. ASAP7 has no LVS deck, so LVS traced the GDS's metal
and vias to the cells' pins and extracted no device. The SRAMs are black boxes
in both, with typical timing views and assumed powers, so every figure that
touches them is an estimate.
