Unknown outputs after reset
===========================

The reset check (``scripts/xprop_sim``, commit f622a78) simulates the block in
four states with every input idle. All four resets are asserted for 30 ns with
the clocks running, then released, and for the next 1,000 ns each control
output is sampled in the middle of its own clock's cycle. Every register
starts unknown. The RTL passed from the start. The synthesized netlist failed
until the changes below, and now passes.

Result
------

Each netlist was written by ``make synth`` from the committed RTL of the
commit given, and checked with ``scripts/xprop_sim --netlist``:

=======  ==========  ======  ======  =========  ====================================================
View     RTL commit  Result  Cells   Registers  First unknown value after the release at 30 ns
=======  ==========  ======  ======  =========  ====================================================
netlist  0aed402     fail                       ``eth0_txc`` to ``eth3_txc`` at 71.7 ns, ``host_rx_tready``
                                                and ``host_req_tvalid`` at 263 ns, 3,034 of 3,064 checks
netlist  2213b3e     fail    55,372  17,106     the same, 3,034 of 3,064 checks
RTL      0c32ac9     pass                       none in 3,064 checks
netlist  0c32ac9     pass    55,290  17,121     none in 3,064 checks
=======  ==========  ======  ======  =========  ====================================================

The 0aed402 netlist is the one of the flow's run at that commit. Before::

  xprop_sim: netlist: xprop: X eth0_txc = xx, first at 71.680 ns
  xprop_sim: netlist: xprop: X host_rx_tready = X, first at 263.000 ns
  xprop_sim: netlist: xprop: host_rx_tready x, host_req_tvalid x, eth0_txc xx, ahb_hreadyout 1, ahb_hresp 0
  xprop_sim: netlist: FAIL (exit 1, 9 s)

After::

  xprop_sim: netlist: xprop: host_rx_tready 1, host_req_tvalid 0, eth0_txc ff, ahb_hreadyout 1, ahb_hresp 0
  xprop_sim: netlist: xprop: PASS 3064 checks, no unknown value
  xprop_sim: netlist: PASS (exit 0, 1 s)

Cause
-----

In RTL simulation an ``if`` on an unknown condition takes its ``else``
branch, which gates do not, so in the RTL run the unknown values stay inside
the registers and never reach an output.

A waveform of the 0aed402 netlist showed the first origin. The counter of the
register block that measures the length of a core reset
(``u_regs.reset_length_q``) has no reset value and counts only while the core
is in reset, so it stays unknown through the whole reset. The clock gate of
the register block takes an unknown enable from it, and the gated clock turns
unknown at 30.6 ns. In a trial with that counter forced to a known value, the
next origin was the read pointer of the host request crossing
(``u_host_req.rd_bin_q``) at 42 ns.

The remaining causes were found by reading the crossings. Every crossing
pointer was cleared only by its flush control, HOLD cycles after its own
reset, and the flush control decided to leave in the same cycle as that
clear. It therefore compared a pointer from before the clear, which is
unknown after power-up. The reader side also compares the writer's pointer,
and where the writer holds longer than the reader (the host request crossing
and the egress ports, whose core sides hold for 16 and 32 ``clk_core``
cycles) that pointer was still unknown when the reader's hold ended. The
flush state then turned unknown, and with it ``eth*_txc``, ``host_rx_tready``
and ``host_req_tvalid``.

Fix
---

=============================  =====================  ===================================================
Register                       Module                 Change
=============================  =====================  ===================================================
``reset_length_q``             config_regs            a 15-bit shift register that takes a one each reset
                                                      cycle, so it is all ones after 15 cycles of reset
``count_q``                    crossing_control       counts to HOLD + 1, and the flush is left only then,
                                                      one cycle after the pointer clear
``wr_bin_q``, ``wr_gray_q``    host_req_crossing,     cleared from the second cycle of the domain's
                               host_rx_crossing,      reset, once the flush flag is raised
                               egress_port
``rd_bin_q``, ``rd_gray_q``    host_req_crossing,     the same
                               host_rx_crossing,
                               egress_port
``capture_q``, ``walk_q``,     egress_port            reset by the core reset
``walk_end_q``
=============================  =====================  ===================================================

The pointers are cleared one cycle after the flush flag rises, so that the
peer samples the flag before the pointer jumps. The sent pointer of each
egress port's MAC side (``sent_bin_q``, ``sent_gray_q``) keeps its value
through a MAC reset, because the core side captures it to count the frames
that were never sent. It is still cleared only by the flush control, and the
later leave makes it known before it is compared.

The shift register adds 11 registers to the register block. A flush now
lasts one cycle longer in each domain. The interface's reset sequences were
brought up to the new hold of the host crossing and to the sent pointer of
the MAC reset.

The changes are in commits 6e193cf (register block), ac8311b (flush control),
2ccb45c (crossing pointers and the egress walk) and 8254e09 (interface).

Other checks
------------

``verilator --lint-only -Wall`` on the files of ``design.json`` and the macro
models reports nothing. With one reset held off (``--hold-off core``,
``host`` or ``mac``), the check still fails on the new netlist, as it must.

The simulations of the host and egress crossings alone pass every test
(``mac``, ``core`` and ``rate`` for the egress port, ``mixed``,
``host_reset``, ``core_reset``, ``empty_resets`` and ``short`` for the host
crossings) with the old and the new RTL. ``host_rx_tready`` rose 21 host
cycles after a host reset in both.

The testbench of the whole block, built from 17fbb0c with and without these
changes, fails in ten of its twelve tests in both builds, on bulk frames that
start with an SFD while preemption is active, on the CONTROL register after
an AHB reset and on ``host_rx_tready`` at the third edge of a host reset.
``smoke`` and ``inline_latency`` pass in both. Run to the end
(``+error_limit=100000``), the logs of ``reset_core``, ``reset_mac``,
``reset_ahb`` and ``config`` are the same in both builds, and that of
``reset_host`` is the same up to 5,244 ns, 2 us after its host reset, from
where the traffic differs and the same kinds of errors follow. While those
failures stand, the testbench is not a full check of the new reset
behavior.

Not checked
-----------

Only idle inputs and one seed were run. Data outputs (``host_req_tdata``,
``ahb_hrdata``, ``scan_out``) are not judged, and ``eth*_txd`` only while
its ``txc`` is all ones. The routed netlist and the equivalence of the new
netlist were not run. Until commit 2d0ca33 the RTL view passed with the MAC or
the AHB reset held off, which the section below traces and closes.

Registers without a reset that are read only under a valid bit or state that
is reset were left as they are: the operation fields of the descriptor fetch
(``op``, ``state_q``, ``flag_ready``, ``active_queue``), the linked-list
slots of the latency arbiter, the plan and engine fields of the builder and
the stored slot of an aborted doorbell. None of them shows an unknown at an
output in this check, which does not exercise them.

RTL view with a reset held off
------------------------------

With the MAC reset held off (``--hold-off mac``) the RTL view passed and only
the netlist view failed. The same held for the AHB reset. Holding off the core
or the host reset failed both views.

Trace
~~~~~

A copy of the testbench that prints the MAC-side registers of port 0 and the
AHB-side registers of the register block at every falling edge of their clock
was run on both views with each reset held off. The copy was run by hand under
``build/xprop_work/trace`` and is not committed. Because ``rst_mac_n`` is high
from time 0, the reset synchronizer's output ``rst_mac`` is unknown until the
second ``clk_mac`` edge (3.84 ns) and then low, so the MAC side never sees a reset.
In RTL simulation an ``if`` on an unknown condition takes its ``else`` branch
and a ``case`` on an unknown value takes its ``default``, and the X is lost in
these places:

==========================  ==============================  ==============================================
Lines                       Register                        What the RTL view did
==========================  ==============================  ==============================================
egress_port, 335 to 356     ``txc_q``, ``txd_q``            At the first ``clk_mac`` edge (1.28 ns)
                                                            ``rst_mac``, ``abort`` and ``send`` are
                                                            unknown, and the last ``else`` loads
                                                            ``CONTROL_ALL`` and ``IDLE_LANES``.
crossing_control, 40 to 59  ``flush_q``, ``count_q``        At 8.96 ns ``rst`` is low and ``flush_q`` and
                                                            ``wait_q`` are unknown. Neither branch on them
                                                            is taken, and the ``peer_flush`` branch (line
                                                            56) sets ``flush_q`` and clears ``count_q`` as
                                                            a reset would. The flush then runs its normal
                                                            course.
config_regs, 168 to 226     ``bus_state_q``,                With the AHB reset held off, the ``case`` on
                            ``hreadyout_q``, ``hresp_q``    the unknown state takes ``default`` at the
                                                            first ``clk_ahb`` edge and loads ``BUS_IDLE``,
                                                            1 and 0.
==========================  ==============================  ==============================================

The netlist keeps ``flush_q`` of the MAC-side flush control unknown for the
whole run. ``txc_q`` is known from 8.96 ns only while ``wr_flush_mac`` holds
``fetch`` low, and once the core side leaves its flush (``wr_flush_mac`` low
at 66.6 ns) ``fetched_q`` and then ``eth0_txc`` turn unknown (first at
71.68 ns). ``eth*_txd`` is unknown at the first check (30.72 ns), because the netlist's
``abort`` and ``frame_open_q`` are unknown.

Some registers stay unknown in the RTL view too, and these show the missing
reset. ``frame_open_q`` of each egress port is written only by the MAC reset,
by an abort or by a start or end word, so it stays unknown for the whole run.
``wait_q`` of the MAC-side flush control stays unknown until the flush is left
at 34.56 ns. ``req_q`` of the register block is written only by the AHB reset
and by the states of a transfer, so it stays unknown while the bus is idle.

Change
~~~~~~

The RTL view now also checks registers inside the block, by their RTL names.
The netlist view is unchanged and checks the outputs only.

=========  ===========================================  ==========================================
Check      Registers                                    Condition
=========  ===========================================  ==========================================
Reset      ``rst_core``, ``rst_host``, ``rst_mac``,     high at one rising edge of the own clock or
           ``rst_ahb``                                  more before the release
Known      every synchronized reset, ``flush_q`` and    known at every check after the release, in
           ``wait_q`` of all twelve flush controls,     the middle of the own clock's cycle
           ``fetched_q`` and ``frame_open_q`` of each
           egress port, ``bus_state_q`` and ``req_q``
           of the register block
=========  ===========================================  ==========================================

The script tells the testbench which view it runs, and it counts an RTL pass
only if the testbench reports its register checks. It states what each view
checks and, after the runs, what the RTL view cannot see. The change is in
commit 2d0ca33. The RTL was that of commit 761bab8.

Runs
~~~~

Every run used seed 1 and the synthesized netlist ``build/txp/synth/txp.v``.
The runs after the change were made from a clean export of commit 2d0ca33
(run folder ``build/xprop_work/final``). Each result is given for the RTL
view and then the netlist view:

===========  =============  =============  ======================================================
Hold-off     Before         After          RTL view after the change
===========  =============  =============  ======================================================
none         pass, pass     pass, pass     3,064 checks and 27,785 register checks, resets
                                           asserted for 32, 28, 10 and 13 cycles (core, host,
                                           MAC, AHB)
``mac``      pass, fail     fail, fail     MAC reset asserted for 0 cycles, 1,572 register
                                           checks unknown (``frame_open_q``, ``wait_q``)
``ahb``      pass, fail     fail, fail     AHB reset asserted for 0 cycles, 500 register
                                           checks unknown (``req_q``)
``core``     fail, fail     fail, fail     987 output and 4,520 register checks unknown
``host``     fail, fail     fail, fail     1,000 output and 21 register checks unknown
===========  =============  =============  ======================================================

Before, with ``--hold-off mac``::

  xprop_sim: rtl: xprop: 1000 ns after release, 3064 checks, 0 unknown
  xprop_sim: rtl: xprop: PASS 3064 checks, no unknown value
  xprop_sim: rtl: PASS (exit 0, 1 s)
  xprop_sim: netlist: FATAL: tb/xprop_tb.sv:166: xprop: FAIL 1564 unknown values in 3064 checks
  xprop_sim: 1 passed, 1 failed: netlist

After, with ``--hold-off mac``::

  xprop_sim: rtl: xprop: mac reset asserted at its synchronizer for 0 cycles
  xprop_sim: rtl: xprop: X reset of the mac domain never asserted at its synchronizer
  xprop_sim: rtl: xprop: X g_port[0].u_egress.u_rd_control.wait_q = X, first at 30.720 ns
  xprop_sim: rtl: xprop: X g_port[0].u_egress.frame_open_q = X, first at 30.720 ns
  xprop_sim: rtl: FATAL: tb/xprop_tb.sv:270: xprop: FAIL 0 unknown values in 3064 checks, 1572 in 27785 register checks, 1 resets never asserted
  xprop_sim: rtl: FAIL (exit 1, 0 s)
  xprop_sim: netlist: FATAL: tb/xprop_tb.sv:275: xprop: FAIL 1564 unknown values in 3064 checks
  xprop_sim: 0 passed, 2 failed: rtl, netlist

After, with every reset asserted::

  xprop_sim: rtl: xprop: PASS 3064 checks and 27785 register checks, no unknown value, every reset asserted
  xprop_sim: netlist: xprop: PASS 3064 checks, no unknown value
  xprop_sim: rtl: a missed reset in a register not checked here stays hidden, because an if or case on an unknown takes a known branch in RTL, and only the netlist view shows it
  xprop_sim: 2 passed, 0 failed

A copy of the testbench whose view define was renamed passed its output
checks and was failed by the script, as it must be.

What the RTL view cannot see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL view finds a missing reset only in the registers listed above, at an
output, or where the whole domain's reset is missing. A single register that
misses its reset elsewhere can be given a known value by an ``if`` or ``case``
on an unknown, as ``txc_q``, ``flush_q`` and ``bus_state_q`` were, and only
the netlist view shows it. The register list names RTL instances, so a renamed
instance stops the RTL view from compiling, which fails the check. The netlist
view does not check that the resets reached their synchronizers and relies on
the outputs alone. The netlist was the shared synthesized one and was not
synthesized again for this record, and the routed netlist was not run.
