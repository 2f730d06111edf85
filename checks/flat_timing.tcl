set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# INPUTS
# Every file must be there, and each SPEF must be written for its level,
# before anything is loaded.
set faults {}
foreach key {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILE} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    lappend faults "missing input $key ([expr {[info exists ::env($key)] ? $::env($key) : {unset}}])"
  }
}
foreach {key design} {TOP_SPEF gcu_top SLICE_SPEF gcu_slice} {
  if {![file readable $::env($key)]} {
    continue
  }
  set handle [open $::env($key)]
  set header [read $handle 4096]
  close $handle
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> found]} {
    lappend faults "$::env($key) has no SPEF header"
  } elseif {$found ne $design} {
    lappend faults "$::env($key) is the SPEF of $found, not of $design"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "FLAT TIMING FAIL: $fault"
  }
  exit 1
}

# LIBRARIES
# The SRAMs have a typical view only, derated by the constraints.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set pvt [dict get {slow SS fast FF} $corner]
foreach flavor {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $libraries/asap7sc7p5t_${group}_${flavor}_${pvt}_nldm_$version.lib.gz
  }
  read_liberty $libraries/asap7sc7p5t_SEQ_${flavor}_${pvt}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_liberty $libraries/$macro.lib
}

# DESIGN
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gcu_top
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == gcu_slice" *]
if {![llength $slices]} {
  puts "FLAT TIMING FAIL: the top netlist has no slice"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# The port budgets count from the mean clock arrival of the built tree, which
# the constraints find only once the tree is marked built and the wires have
# their parasitics, so they are read a second time here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set annotation $::env(FLAT_DIR)/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  puts "FLAT TIMING FAIL: no annotation count in $annotation"
  exit 1
}

# A driver whose net reaches no load has no wire and so no parasitics: unread
# input bits, spare gates and unused SRAM outputs. So has a port buffer that
# abuts its output pin, whose load is the SDC's. Any other is a fault.
set loaded {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    puts "FLAT TIMING FAIL: unannotated driver $name not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend loaded $name
  }
}
puts "flat: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  puts "FLAT TIMING FAIL: drivers with loads but no parasitics: [lrange $loaded 0 9]"
  exit 1
}

# SLACK
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance} -digits 1
report_checks -path_delay min -fields {slew capacitance} -digits 1
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "FIGURE flat_%s_%s_setup_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_%s_%s_hold_ps %.1f" $mode $corner $hold]
if {$setup < 0 || $hold < 0} {
  puts "FLAT TIMING FAIL: $mode at $corner, setup $setup ps, hold $hold ps, over [llength $slices] slices"
  exit 1
}
puts "FLAT TIMING PASS: $mode at $corner, setup $setup ps, hold $hold ps, over [llength $slices] slices"
