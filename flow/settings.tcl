# Flow settings by stage

# Design and kit
set design txp
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set threads 8
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]
proc cell_libs {corner} {
  global platform_dir
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach {kind issue suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_$issue$suffix
    }
  }
  return $files
}
set slow_libs [concat [cell_libs SS] $macro_libs]
set fast_libs [concat [cell_libs FF] $macro_libs]
set typical_libs [concat [cell_libs TT] $macro_libs]
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# Cells never placed by repair or the tree
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*}
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx4_ASAP7_75t_R

# Floorplan: core from the synthesized area
set core_utilization 0.52
set core_aspect 1.6
set scan_flop_master SDFHx1_ASAP7_75t_R
set die_margin 2.16
set row_height 0.27
set site_width 0.054

# Floorplan: macros (um)
set macro_halo 2.0
set edge_gap 12.0
set channel 12.0
set host_strip 14.0
set macro_gap 4.0

# Macros that touch break M4 spacing at their common edge, so pairs and stacks keep this much apart.
set macro_touch_gap 0.5

# Macros sit on the M4 track grid, so that their pins stay on track.
set macro_grid_y 0.048

# Floorplan: pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Floorplan: M7 kept for the receive path's buses, a third of its tracks in vertical bands
set m7_bands 3
set m7_share [expr {1.0 / 3.0}]

# Taps
set tap_distance 25.0

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set macro_m5_pitch 2.16
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
# M8 and M9 carry only power, so their straps stand as close as the spacing rule for wide metal lets them.
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 5.4
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# Drop analysis: bump arrays 50 um apart, VDD and VSS offset by half a pitch, each bump feeding 16 um of its M9 strap
set bump_pitch 50.0
set bump_feed 16.0
set supply_volts 0.7
set logic_activity 0.1

# Placement repair: slew kept 20% under each limit, since the routed scan enable tree read
# up to 343 ps at SS where the placement estimate read 285 ps, against a limit of 320 ps
set repair_slew_margin 20

# Global placement
set place_density 0.60
set place_pad_global 1
set place_pad_detail 0

# Layers for signals and the clock tree
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree: SLVT buffers on M5-class wires, skew held under the specification's 80 ps
# SLVT cut the core tree's insertion from 331 to 308 ps against LVT, for under 3,000 cells.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 60.0

# Most core registers sit behind one of about 2,600 clock gates of three to seven flops each, so
# the gates are the tree's sinks. Clusters of up to 16 within 30 um under a BUFx12 take a level
# off the tree, and the gates swap to the SLVT flavour of the same size, as the buffers are.
set clock_cluster_size 16
set clock_cluster_diameter 30.0
set clock_cluster_buffer BUFx12_ASAP7_75t_SL
set clock_gate_flavour SL

# Synchronizer flops swap to SLVT, whose metastability resolves fastest, for the failure rate
# that the halved crossing bounds leave
set sync_flavour SL

# The shift mode drives all four trees from one clock, so the host, MAC and AHB trees are
# delayed at their roots to arrive with the core tree, which spares hold cells between trees.
set clock_balance_reference clk_core
set clock_balance_clocks {clk_host clk_mac clk_ahb}
set clock_balance_cell BUFx4_ASAP7_75t_SL
set clock_balance_slack 10.0

# Routing
set route_adjustment 0.25
set route_iterations 64
set fill_cells [concat {*}[lmap flavour {R L SL} { lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $flavour } }]]

# Repair after the tree
# Hold repair mends only the ends that miss the margin and aims at the margin itself. By
# default it also pads ends that meet hold narrowly, which left about 4,300 buffers that
# no scene needed once routed.
set setup_margin 10.0
set hold_margin 5.0
set hold_options {-hold_missed_only -hold_beyond 0}

# Hold trim: a removed buffer's loads take a new wire from its driver, which may move their slack by a few ps
set trim_guard 2.0

# Scan enable trim: drivers whose routed net comes within 10% of the SS Liberty's 320 ps
# slew limit are doubled in drive
set slew_limit 320.0
set trim_slew_margin 10.0

# Settings of a speed grade over the release's, named by FLOW_GRADE
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/grade_$::env(FLOW_GRADE).tcl
}
