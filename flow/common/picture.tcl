set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros only, 800 pixels wide.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Tracks/Pref Tracks/Non\ Pref Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 800 $::env(PNG_FILE)
