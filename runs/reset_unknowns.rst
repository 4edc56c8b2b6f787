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
netlist were not run. With the MAC or the AHB reset held off, the RTL still
passes, because the logic behind those outputs loads known values without its
reset, so the check finds a missing reset only where an output depends on it.

Registers without a reset that are read only under a valid bit or state that
is reset were left as they are: the operation fields of the descriptor fetch
(``op``, ``state_q``, ``flag_ready``, ``active_queue``), the linked-list
slots of the latency arbiter, the plan and engine fields of the builder and
the stored slot of an aborted doorbell. None of them shows an unknown at an
output in this check, which does not exercise them.
