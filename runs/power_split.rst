Power split of the sign-off run
===============================

The sign-off run ``signoff-whole-2`` (folder ``build/signoff/txp2``) put the
routed layout of run ``grid-5.4`` (RTL 761bab8) at 164.6 mW in the functional
mode at TT, on the activity of the workload test (21,510 ns, every clock at
its own period). Its ``report.json`` already splits that total by class, so
no power run of your own is needed for the split.

.. list-table::
   :header-rows: 1

   * - Class
     - Power, mW
     - Share
   * - Clock trees (buffers and clock gates, with their nets)
     - 11.77
     - 7.2%
   * - Registers
     - 6.96
     - 4.2%
   * - Other logic
     - 3.35
     - 2.0%
   * - SRAM macros
     - 142.51
     - 86.6%
   * - Total
     - 164.59
     - 100%

The clock class holds the 5,554 cells whose output carries a clock in the
sign-off command's own listing (``power/clocks.log``): 2,995 buffers and 2,559
clock gates. The register class holds 17,358 instances (``all_registers``).
The macro figure has two parts. The macros' Liberty views give 87.51 mW,
nearly all internal power. The other 55.0 mW is the fixed power per macro
that the sign-off limits state (``macro_mw``: 3.0 mW for each of the nine
``fakeram_256x128`` and two ``fakeram7_64x256``, 2.0 mW for each of the other
eleven), which the sign-off command adds because the kit's fake macros have
no real power data. The split of the Liberty part by power type, summed from
the command's own per-instance table (``power/instances.tsv``), is this:

.. list-table::
   :header-rows: 1

   * - Class
     - Internal, mW
     - Switching, mW
     - Leakage, mW
     - Total, mW
   * - Clock trees
     - 5.263
     - 6.340
     - 0.168
     - 11.771
   * - Registers
     - 6.645
     - 0.312
     - 0.006
     - 6.963
   * - Other logic
     - 1.141
     - 2.169
     - 0.036
     - 3.346
   * - SRAM macros, Liberty only
     - 84.330
     - 0.348
     - 2.836
     - 87.514
   * - Total
     - 97.380
     - 9.170
     - 3.045
     - 109.594

Cross-check run ``power-split-1``
---------------------------------

To see where the 55.0 mW comes from, ``scripts/power_split.tcl`` reads the
same database (``layout/final.odb``), the same TT parasitics, the command's
port loads and macro views, and the workload's activity
(``activity/activity.tcl``) into OpenROAD, and runs ``report_power``. Run it
from the repository's root::

  PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 SIGNOFF_DIR=build/signoff/txp2 \
    openroad -no_splash -no_init -threads 1 -exit scripts/power_split.tcl

It took 6 minutes on one thread (log ``build/viewwork/power/power_split.log``)
and gave::

  Sequential           6.644737e-03 3.124098e-04 5.622067e-06 6.962769e-03   6.4%
  Combinational        6.403087e-03 8.460365e-03 2.032126e-04 1.506666e-02  13.8%
  Clock                0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
  Macro                8.433027e-02 3.476974e-04 2.835799e-03 8.751376e-02  79.9%
  Total                9.738041e-02 9.120184e-03 3.044852e-03 1.095454e-01 100.0%

The registers (6.963 mW) and the macros' Liberty part (87.514 mW) agree with
the sign-off figures to the last digit. The run defines no clock, as the
command's power session does not, so ``report_power`` puts the clock trees
into its combinational group: 15.067 mW against 11.771 + 3.346 = 15.117 mW
from the sign-off, 0.05 mW (0.3%) apart. That gap was not traced. The 55.0 mW
of stated macro power appears in no ``report_power`` group, which confirms
that it is added outside the timer.

Note that the macros take 87% of the total, and two thirds of the macro
figure is the limits' stated power, not a model. The split is an estimate
until real macro views replace the kit's fake ones.

On the trees-hold layout
------------------------

The whole sign-off run ``signoff-whole-3`` (folder ``build/signoff/whole3``)
put the ``trees-hold`` layout at 167.3 mW, on the same workload and corner.
Its ``report.json`` splits it so:

.. list-table::
   :header-rows: 1

   * - Class
     - Power, mW
     - Share
   * - Clock trees (buffers and clock gates, with their nets)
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
     - 100%

The clock trees rose by 3.0 mW. The core tree has 1,260 fewer buffers, but
its 2,559 clock gates are now SLVT and drive their flops without a buffer
behind them. Which part of the rise each change gives was not traced. The
split by power type and the cross-check run of ``report_power`` were not
repeated on this layout.
