Register comparison
===================

The sign-off command's ``rtl`` check compares the final netlist with the RTL
register by register from matching start states. The register block keeps 22
event counters in three unpacked arrays, ``count_low_q`` and
``count_high_q`` (16 bits each) and ``count_carry_q`` (1 bit), and the check
reported the high halves, the carries and ``read_carry_q`` as different. The
equivalence check proved the same netlist equal to the same RTL. These
registers had been listed under ``[[retimed]]``, with the reason that they
differ only from start states that no reset reaches. That reason does not
hold, because the equivalence check leaves the registers free and so covers
every start state. The entry is now removed, and the check passes without it.

Before
------

Run ``build/regcmp/rtl0`` is the ``rtl`` check alone, on the shared routed
layout and the RTL of commit cec592a, with a scratch copy of the
configuration that has no ``[[retimed]]`` entry. It read a copy of that
commit's ``rtl/`` so that the edit below could not reach it::

  FAIL  rtl          5 of 6 items passed, 842 s
          fail registers: 375 of 17333 registers' next states differ from the RTL: u_regs.count_carry_q[0], u_regs.count_carry_q[10], u_regs.count_carry_q[11], u_regs.count_carry_q[12], u_regs.count_carry_q[13] and 370 more

Its ``points.txt`` lists 375 registers as different (352 of
``count_high_q``, 22 of ``count_carry_q`` and ``read_carry_q``), 382 as
undecided and the five registers that only the layout has (two clock gates
and three scan lockup latches). No ``count_low_q`` bit is among them.

Cause
-----

The check reads the RTL with Yosys's ``read_slang``. The old RTL set each
low half and its carry in one assignment,
``{count_carry_q[i], count_low_q[i]} <= ...``. The reader could not keep
these two arrays as arrays, and flattened them into plain vectors with element
0 at the top. ``count_high_q``, which is assigned element by element, stayed
an array, as did ``count_add_q``. The table gives the register names that
each side gives these arrays. It was read from the fan-in of each register
in the reader's output and in the synthesized netlist.

=================  ========================  ==================================  ========================
Array              Netlist (synthesis)       RTL as the check read it            Paired by the check
=================  ========================  ==================================  ========================
``count_low_q``    ``count_low_q[i][b]``,    one vector of 352 bits, element i   by function, since no
                   element i, bit b          at bits 16(21-i) to 16(21-i)+15,    name matches
                                             named ``count_low_q[k]``
``count_high_q``   ``count_high_q[i][b]``    ``count_high_q[i][b]``              by name, correctly
``count_carry_q``  ``count_carry_q[i]``,     one vector of 22 bits, element i    by name, element i
                   element i                 at bit 21-i, named                  against element 21-i
                                             ``count_carry_q[21-i]``
=================  ========================  ==================================  ========================

The name ``count_carry_q[3]`` therefore meant element 3 in the netlist and
element 18 in the RTL, and the check paired the two. The tool wrote no
counterexample (``abc.cases`` holds only its end marker), but one follows
from the fan-in. In the RTL ``count_high_q[3][0]`` depends on itself and on
the register that the reader names ``count_carry_q[18]``. In the netlist it
depends on itself and on ``count_carry_q[3]``. Take a start state in which
every pair of registers is equal, ``count_carry_q[3]`` is 1,
``count_carry_q[18]`` is 0 and ``count_high_q[3]`` is 0, with no reset. The
netlist's ``count_high_q[3][0]`` then goes to 1 and the RTL's stays 0. All
high halves and carries differ in the same way, and ``read_carry_q``
selects a carry by the read address. The low halves, paired by function,
were correct. The equivalence check does not pair registers by the
reader's names (its verdict reads "registers free (not paired one to
one)"), so it found no difference.

Fix
---

Commit b83f25b adds the sum ``count_sum[i]`` in an ``always_comb`` block and
assigns ``count_low_q[i]`` and ``count_carry_q[i]`` from it on their own.
The function is unchanged. The reader now keeps all three arrays as arrays
and names every register by element and bit, as the netlist does. Synthesis
of the new RTL (``make BUILD=build/regcmp/txp THREADS=3 place_global
equiv``) wrote a netlist that is byte for byte the shared one
(``build/txp/synth/txp.v``, 57,052 cells with 17,333 registers), so the
layout need not be built again. The equivalence check proved the global
placement of that netlist equal to the new RTL, with exit 0, scan_en at 0 and
the registers free.

After
-----

=============================  ============  ============  ============
Figure                         ``rtl0``      ``rtl1``      ``rtl2``
=============================  ============  ============  ============
RTL commit                     cec592a       b83f25b       b83f25b
Layout                         shared route  own global    shared route
                                             placement
Items passed                   5 of 6        7 of 7        7 of 7
Registers proved equal         16,576 [#]_   17,202        17,204
Registers reported different   375           0             0
Registers left undecided       382           131           129
Random runs (64 of 20,000      not run       0             0
cycles), differences
Time                           842 s         1,694 s       1,846 s
=============================  ============  ============  ============

.. [#] 17,333 registers less the 375 different and the 382 undecided.

Run ``build/regcmp/rtl2`` is ``signoff run signoff/txp.toml --only rtl`` on
the shared routed layout, the same one as ``rtl0`` (both runs exported the
same netlist from it, ``layout/final.v``). The shared layout was routed
again while ``rtl2`` ran, and its ``report.json`` gives the hash of that
newer DEF, which it did not compare::

  PASS  rtl          7 of 7 items passed, 1846 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
          note: not a full proof: 129 of 55646 compare points rest on 20000 random cycles (u_builder.g_port[0].u_staging.term_data[0], u_builder.g_port[0].u_staging.term_data[10], u_builder.g_port[0].u_staging.term_data[11] and 126 more)

Run ``build/regcmp/rtl1`` used a scratch copy of the configuration whose
``[files]`` name the netlist of ``build/regcmp/txp`` and its global
placement (as DEF, since the check reads the layout and not the synthesized
netlist). That placement has scan flops but no stitched chains.

Not checked
-----------

The whole sign-off was not run on this RTL. The simulator's testbench and
the mutant runs were not run again after the change. The RTL was only
linted with Verilator here, and its function rests on the equivalence
check and on the identical netlist. The routed layout was not checked with
the equivalence check again, since its netlist did not change. A search of
``rtl/`` with a regular expression found no other assignment whose left side
is a concatenation of array elements, though it would miss one that is
split over lines, and the check reported no other register as different.
