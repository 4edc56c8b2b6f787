# Settings of the fast grade

# Power grid: M7 straps at half the release's pitch
# The macros draw a fifth more at 1.333 GHz, and the columns at the west and east edges, furthest
# from their own rail's bumps, dropped 3.07% on VSS with the release's grid. Twice the M7 straps
# give every macro column its own M7 of each net, from M8 down to the macro grid.
set m7_pitch 5.4
