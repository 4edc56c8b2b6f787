Unknown outputs after reset
===========================

The reset check (``scripts/xprop_sim``, commit f622a78) simulates the block in
four states with every input idle. All four resets are asserted for 30 ns with
the clocks running, then released, and for the next 1,000 ns each control
output is sampled in the middle of its own clock's cycle. Every register
starts unknown. The RTL passed. The netlist that synthesis wrote for the
flow's run at 0aed402 failed:

=======  ======  ===========================================================
View     Result  First unknown value after the release at 30 ns
=======  ======  ===========================================================
RTL      pass    none in 3,064 checks
netlist  fail    ``eth0_txc`` to ``eth3_txc`` at 71.7 ns, ``host_rx_tready``
                 and ``host_req_tvalid`` at 263 ns, 3,034 of 3,064 checks
=======  ======  ===========================================================

::

  xprop_sim: netlist: xprop: X eth0_txc = xx, first at 71.680 ns
  xprop_sim: netlist: xprop: X host_rx_tready = X, first at 263.000 ns
  xprop_sim: netlist: xprop: host_rx_tready x, host_req_tvalid x, eth0_txc xx, ahb_hreadyout 1, ahb_hresp 0
  xprop_sim: netlist: FAIL (exit 1, 7 s)

Cause
-----

A waveform of the netlist run shows where the unknown values start. The first
is ``u_regs.reset_length_q``, the counter of the register block that measures
the length of a core reset. It has no reset value and counts only while the
core is in reset, so it stays unknown through the whole reset. Its clock gate
takes an unknown enable, the gated clock turns unknown at 30.6 ns, and from
31.5 ns the data inputs of the register block's other registers follow. In a
trial with that counter forced to a known value, the next origin was the read
pointer of the host request crossing (``u_host_req.rd_bin_q``) at 42 ns. That
pointer is cleared by the crossing's flush handshake, not by the reset, and
the handshake compares pointers that start unknown.

The RTL run shows neither at the outputs. In RTL simulation an ``if`` on an
unknown condition takes its ``else`` branch, which gates do not, so there the
unknown values stay inside the registers. In silicon the counter powers up at
an arbitrary value and reaches 15 within 15 core cycles of reset, so the block
would settle, but a netlist started from unknown values cannot show it. Both
registers need a known value after reset for the netlist to pass. The RTL was
not changed here.

The check fails as it should on a bad reset. With the core reset never
asserted (``scripts/xprop_sim --only rtl --hold-off core``), the RTL run
reported ``host_rx_tready`` unknown from 47 ns in 983 checks and exited 1.

Not checked
-----------

Only idle inputs and one seed were run. Data outputs (``host_req_tdata``,
``ahb_hrdata``, ``scan_out``) are not judged, and ``eth*_txd`` only while
its ``txc`` is all ones. The routed netlist was not simulated. With the MAC
or the AHB reset held off, the RTL still passes, because the logic behind
those outputs loads known values without its reset, so the check finds a
missing reset only where an output depends on it.
