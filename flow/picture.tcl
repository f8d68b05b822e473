# Layout picture

set platform_dir $::env(PLATFORM_DIR)
set layout_def $::env(LAYOUT_DEF)
set picture $::env(LAYOUT_PICTURE)

# Read the views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
  read_lef $platform_dir/lef/$macro.lef
}
puts "Reading $layout_def"
read_def $layout_def

# Draw cells, macros and pins
# Wires would cover every cell, so all metal is hidden. At coarser
# resolutions than 0.25 um a pixel the cells are no longer drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $picture
puts "Wrote $picture"
