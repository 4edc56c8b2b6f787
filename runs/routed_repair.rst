Repair on extracted wires after routing
=======================================

The first routed run (flow at 91460a1) repaired setup and hold on global-route
estimates only, and its report met every scene. The ECO stage's repair round
then timed the same routed design on extracted wires (the kit's
``rcx_patterns.rules``) and found hold misses again:

============================  ==============================
Step of the ECO round         Result
============================  ==============================
Hold repair on extracted RC   1,356 hold cells inserted
Nets routed again             2,920
Router violations at the end  0
Worst hold after the round    +7.7 ps (functional, fast)
============================  ==============================

The global-route estimate reads the short wires at the register inputs
lighter than extraction does. The routing stage now runs the repair on
extracted wires itself, after detailed routing, and routes the touched nets
again (commit 5bc0692). Its first round was kept with setup slack +11.4 ps,
hold slack +7.7 ps and no pin over its limits, and the router ended with no
violation. Sign-off's own extraction and timing were not run on this layout.
