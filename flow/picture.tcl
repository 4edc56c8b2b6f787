# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)

# Draw cells and macros, without the power grid and the routing blockages
set options {}
foreach {control visible} {"Nets/Power" false "Nets/Ground" false "Blockages/Routing" false "Misc/Detailed view" true} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution 0.5 {*}$options $::env(PNG)
puts "picture: $::env(PNG)"
