First sign-off pass on a routed layout
======================================

The first routed layout (flow run ``balanced-trees`` in the run table, RTL as
synthesized at 10:26, layout written at 10:38) went through the sign-off
command with ``--only logic,timing,layout,decks`` in about 34 minutes on six
cores. The function group (bench, gate simulation, coverage, mutants) was left
out because the bench still failed on a race in its own AHB-Lite master at the
time.

Result
------

============  ======  ==============================================================
Check         Result  Lines of the report
============  ======  ==============================================================
size          pass    54,957 synthesized cells against the ceiling of 150,000
placement     pass    55.5% of the core, 74,929 placed cells
structure     fail    3 lockup latches and 13 unread AHB inputs not listed
crossings     fail    2,733 crossings with no entry (drafts written by the check)
equiv         pass    compared with ``scan_en`` at 0
rtl           fail    407 of 17,106 registers differ: the RTL had moved on since the
                      layout was synthesized
lvs, drc      pass    0 violations (61,100 stock markers, as on any ASAP7 block)
routing       pass    0 router violations
macros, grid  pass    22 macros, every supply pin on its net
slack         pass    36 of 36 items, setup +37.3 ps (func, SS), hold +9.2 ps (FF)
clocks        pass    latency 305 ps, skew 43 ps, port skew 15 ps, clock slew 31 ps
electrical    pass    13 of 13 items
sdc, constrained, exceptions  pass  26 exceptions over 744 endpoints
power, ir     error   the workload run failed on the final netlist (bench race)
============  ======  ==============================================================

What followed
-------------

The lockup latches and the AHB inputs that the register block never reads
(``hsize``, ``hburst``, ``hprot``, ``haddr[1:0]``, ``htrans[0]``) were listed
in the sign-off configuration with their reasons. Every crossing was listed by
scheme: the Gray pointers, flush flags, reset status and register handshake as
synchronisers, the four reset ports and the core's reset status as resets, and
the register handshake's held data, the request entries and the egress control
bits as qualified data. The bench drove its AHB-Lite master at the clock edge,
which the simulator resolved one edge early. It now drives 0.1 ns after the
edge, and the workload passes. The ``rtl`` miss needs only a layout of the
current RTL.
