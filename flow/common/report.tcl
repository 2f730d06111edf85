# The routing layer ranges go beside the DEF, which has no place for them,
# so that the floorplan check can read them.
proc write_stage {name} {
  set dir $::env(RESULTS_DIR)
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layers {}
  foreach key {signal clock} getter {{getMinRoutingLayer getMaxRoutingLayer} {getMinLayerForClock getMaxLayerForClock}} {
    set range {}
    foreach call $getter {
      set level [$block $call]
      lappend range [expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "none"}]
    }
    lappend layers "${key}_layers [join $range { }]"
  }
  set file [open $dir/$name.settings w]
  puts $file [join $layers \n]
  close $file
}

proc report_stage_timing {stage corner} {
  set setup [format %.1f [worst_slack -max -corner $corner]]
  set total [format %.1f [total_negative_slack -max -corner $corner]]
  set hold [format %.1f [worst_slack -min -corner $corner]]
  puts "timing: $stage $corner WNS $setup TNS $total hold $hold"
}

# A named group of paths, reported with its worst path and slack.
proc report_path_group {name corner from to} {
  group_path -name $name -from $from -to $to
  report_checks -path_group $name -corner $corner -path_delay max -format full -fields {fanout capacitance} -digits 1
  set paths [find_timing_paths -path_group $name -corner $corner -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "timing: path group $name has no path"
  }
  set slack [format %.1f [get_property [lindex $paths 0] slack]]
  puts "timing: group $name worst setup slack $slack"
  return $slack
}
