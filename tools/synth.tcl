# Synthesis of txp

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(LIB_DIR)
set lef_dir $::env(LEF_DIR)
set_thread_count $::env(THREADS)
puts "synthesis: $top into $out_dir"

# Slow-corner cells in three flavours, macros last because the first file sets the time unit
foreach flavour {RVT LVT SLVT} {
  foreach {kind issue suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${flavour}_SS_nldm_$issue$suffix
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]

# Cells the layout must not get
# DFFHQx4 and the other flops without a scan twin would block the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay as written, never complemented, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on shared enables
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Sources
set params {}
if {[info exists ::env(BUILDER_BYTES)] && $::env(BUILDER_BYTES) ne ""} {
  lappend params -parameter BUILDER_BYTES=$::env(BUILDER_BYTES)
}
read_rtl -top $top {*}$params {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_design_area > $out_dir/area.rpt
puts "synthesis: done"
