Builder width and the placed cell count
=======================================

``BUILDER_BYTES`` is the sizing parameter, accepted from 16 to 32, and the
specification asks for the value that brings the placed cell count nearest
50,000. Both widths were built from the same RTL (main at 940a37c) through the
clock tree and its setup and hold repair, the 16-byte build by overriding the
top-level parameter in synthesis.

===========================  ==========  ==========
Figure                       32 bytes    16 bytes
===========================  ==========  ==========
Synthesized cells            53,458      53,306
Placed cells                 59,373      59,006
Cells after the clock tree   67,983      66,285
Cell area after the tree     11,817 um2  11,738 um2
Worst setup slack            met         met
Worst hold slack             +5.6 ps     +5.5 ps
===========================  ==========  ==========

The width moves the count by 1,698 cells (2.5%), far less than the plan's
estimate of 8,000, because the staging buffer holds the same number of bits
at either width and the rest of the builder does not scale with it. Both
counts lie well above 50,000. The rule picks 16 bytes, which is 1,698 cells
nearer. The RTL's own default sets the width that synthesis and the sign-off
command both read, so the build does not override it; the figures above were
not repeated on the later RTL, which grew to 55,539 synthesized cells.

The rate of the builder at 16 bytes was not simulated in this run. A later
simulation of the testbench's ``bulk`` run with ``BUILDER_BYTES`` at 16, whose
log was not kept, showed idle words inside express frames: with minimum
inline frames on four ports, an express frame started from its forwarded
first beat ran out of words. No fix was found that kept the 12-cycle bound,
so the block keeps 32 bytes (specification, Builder width, since commit
40338e7). The same idle words showed at 32 bytes in rarer traffic, and
release 1.5 mends their cause at both widths (run record Release 1.5); the
block keeps 32 bytes.
