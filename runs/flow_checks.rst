Stage checks on a damaged placement
===================================

``make ci-flow`` ends with ``flow/check.tcl`` in each mode and
``flow/check_endpoints.tcl`` across the modes. They must fail on a constraint
pattern that matches nothing, an endpoint that no mode times, an illegal macro
and an unconnected supply pin. To see each fail once, the global placement of
the full design (main at 6827d00) was damaged in a copy: the macro
``u_inline.u_ram_odd.u_macro`` was turned to R90 and the VDD pin of one NAND2
was disconnected. Copies of the constraints named a port ``host_rx_tstrb``
that the design lacks, dropped the output delays of ``eth0_*`` and dropped the
bound on the four reset ports in both modes. The checks were then run from a
scratch folder on these copies.

Report lines::

  check: matches nothing: get_ports  host_rx_tstrb
  check: func leaves 76 ports without a delay
  check: macros u_inline.u_ram_even.u_macro and u_inline.u_ram_odd.u_macro overlap
  check: macro u_inline.u_ram_odd.u_macro is turned R90
  check: macro u_inline.u_ram_odd.u_macro is off the site grid
  check: _061836_/VDD is not on a POWER net
  check: func, 81 failures
  check: shift, 8 failures
  check: untimed in every mode: u_rst_core.stage1_q$_DFF_P_/D
  check: 4 endpoints untimed in every mode

Every check exited 1. On the undamaged database the same scripts report no
failure in either mode. The power grid's own connectivity test
(``check_power_grid -floorplanning``) did not flag the single disconnected
pin, which only the pin-by-pin test caught.
