set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF_FILE)

# At the top a cell is smaller than a pixel and the M7 straps cover the die,
# so the picture shows the slices' outlines and the placement density of the
# spine and the channels instead, 1000 pixels wide.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list {Heat Maps/Placement Density} true]
save_image {*}$options -width 1000 $::env(PNG_FILE)
