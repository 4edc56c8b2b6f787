# Settings of the fast grade

# Power grid: M7 straps at half the release's pitch, M6 straps a width step wider
# At 1.333 GHz the macros draw a fifth more, and on the release's grid the drop reached 3.07% on
# VSS at the west macro column and under the kept M7 bands, where no M7 strap comes down and M6
# carries the current sideways. The M7 straps feed M6 twice as often, and the wider M6 straps
# carry the current under the bands.
set m7_pitch 5.4
set m6_width 0.416

# Synchronizers: SLVT flops, whose metastability resolves fastest
set sync_flavour SL
