# Writes a PNG of a placed or routed level from its DEF, for the README and runs/.
# Environment: DEF, PNG, and LEFS (extra LEF files, such as the tile abstract, space-separated).
set platform $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/$macro.lef
}
foreach extra [split [string trim $::env(LEFS)]] {
  read_lef $extra
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.35 $::env(PNG)
