# Settings of the compact derivative (release 1.4): release 1.3's function and timing on the
# chip's allotment. Its floorplan, pins and grid are scripts of their own (flow/compact_*.tcl);
# every other stage runs the release's script with these settings over the release's.

# Outline: the largest die of about 1.6:1 within the chip's allotment, rounded down to the site
# grid and to an even number of rows (specification, Compact derivative)
set die_allotment 47870.0

# Pin order of release 1.3 on every edge, from the committed table
set pin_order_table compact/pin_order.tsv

# Channels between macros: the share of tracks that the global router may use, and the width of a
# channel whose pins are few, where the two halos alone set it
set channel_use [expr {1.0 - $route_adjustment}]
set channel_min [expr {2 * $macro_halo}]

# Synchronizers: SLVT flops, as in release 1.3
set sync_flavour SL

# Power grid: the fast grade's steps, M7 straps at half the release's pitch outside the kept bands
# and M6 straps a width step wider. On release 1.3's grid the first layout dropped 3.38% on VSS and
# 2.91% on VDD at the state macro under M7 band 0, where no M7 strap comes down and M6 carries the
# current sideways (run compact-p1). With both steps a trial layout dropped 2.53% and 1.96%; M6 a
# second step wider (0.544 um) gained only 0.07 points on VSS, whose worst point had moved out of
# the band to the host column, and was not taken (runs compact-grid-a and compact-grid-b).
set m7_pitch 5.4
set m6_width 0.416
