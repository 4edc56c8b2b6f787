Static drop of the first placed grid
====================================

The grid was sized by a drop analysis of the first placed design
(``make drop``), at the typical corner (0.7 V). The macros draw the
specification's 55 mW. The logic's power is an estimate from a uniform
activity of 0.1 toggles a cycle, because the workload's activity was not
available yet: 25.8 mW sequential (mostly clock pins), 6.5 mW combinational and
6.7 mW in the clock network, 39 mW in all. Each rail is fed from its own bump
array 50 um apart, the VDD and VSS arrays half a pitch apart, and each bump
feeds 16 um of its nearest M9 strap.

Diagnosis and fix
-----------------

With the arrays anchored at 25 um and 50 um, the VSS array had 18 bumps on
the 305 by 193 um die against 24 for VDD, and VSS dropped 3.79%. Both arrays
now sit a quarter and three quarters of a pitch from the die's edges, so each
rail has 24 bumps. VDD then dropped 2.65%, worst at the four egress register
files::

  g_port\[2\].u_egress.u_ram.u_macro,VDD,M1,286.0600,80.5440,0.681415

These macros are 8.36 um wide, and their M4 supply pins met only one or two M5
straps at the 5.4 um pitch. The macro grid now runs M5 at 2.16 um over every
macro.

=====================================  ==========  ==========
Grid                                   VDD drop    VSS drop
=====================================  ==========  ==========
M5 5.4 um over macros, uneven bumps    2.03%       3.79%
M5 5.4 um over macros, even bumps      2.65%       2.46%
M5 2.16 um over macros, even bumps     2.04%       2.15%
=====================================  ==========  ==========

The limit is 3%. The analysis warns that three macro pins per rail have
metal that no via reaches (3.6% of the queue-index macro's pin area) and takes
them as joined inside the macro. The routed grid and the workload's activity
were not analysed; the feed points for the sign-off configuration come from
the same script.
