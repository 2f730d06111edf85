set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# INPUTS
# Every file must be there, and each SPEF must be written for its level,
# before anything is loaded.
set faults {}
foreach key {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILE SRAM_SDC_FILE} {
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
# The port budgets must take their clock reference from at_mean_arrival, which
# this check takes over the top's own registers below.
if {[file readable $::env(SDC_FILE)]} {
  set handle [open $::env(SDC_FILE)]
  set constraints [read $handle]
  close $handle
  if {![regexp {\[at_mean_arrival } $constraints]} {
    lappend faults "$::env(SDC_FILE) takes no port reference from at_mean_arrival"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "FLAT TIMING FAIL: $fault"
  }
  exit 1
}

# LIBRARIES
# The SRAMs have a typical view only, derated by SRAM_SDC_FILE.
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
read_sdc $::env(SRAM_SDC_FILE)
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

# PORT REFERENCE
# The port budgets count from the mean clock arrival at the registers of the
# layout being signed off, which the constraints find only once the tree is
# marked built and the wires have their parasitics, so they are read a second
# time here. The top's sign-off leaves the hardened slices out of that mean,
# as it leaves out every block, and the design plan's budgets count from the
# top's own port registers. Linked flat, the slices' registers would outnumber
# the top's and move the reference by the slices' own insertion delay, so the
# constraints are read with each at_mean_arrival taken over the registers
# outside the slices alone.
proc top_mean_arrival {clock} {
  set prefixes [lmap slice $::slices {string cat [get_full_name $slice] /}]
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] != 1} {
    puts "FLAT TIMING FAIL: $clock has register arrivals at [dict size $found] corners, not one"
    exit 1
  }
  set pins [lindex [dict values $found] 0]
  set kept {}
  dict for {pin time} $pins {
    set label [get_full_name $pin]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $label] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict set kept $pin $time
    }
  }
  if {![dict size $kept]} {
    puts "FLAT TIMING FAIL: no register of $clock outside the slices"
    exit 1
  }
  set all [::clock_arrival::mean $pins]
  set mean [::clock_arrival::mean $kept]
  set ranked [lmap {pin time} $kept {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin $time}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin time
  puts [format "flat: %s port reference %s at %.1f ps, the mean of %d registers outside the slices being %.1f ps (%.1f ps over all %d)" \
    $clock $label $time [dict size $kept] $mean $all [dict size $pins]]
  return [list -clock $clock -reference_pin $pin]
}
set top_sdc $::env(FLAT_DIR)/top_reference_${mode}_$corner.sdc
set handle [open $top_sdc w]
puts $handle "# Written by checks/flat_timing.tcl from $::env(SDC_FILE): each at_mean_arrival"
puts $handle "# is taken over the registers outside the slices."
puts -nonewline $handle [string map {{[at_mean_arrival } {[top_mean_arrival }} $constraints]
close $handle
set ::clock_tree_built 1
read_sdc $top_sdc
read_sdc $::env(SRAM_SDC_FILE)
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

# SRAM DERATE
# Each SRAM's clock-to-output arc, as the paths from one instance of each macro
# take it, must be 10% slower late and 10% faster early than without a derate on
# that cell.
# The report's body runs at the global level, so its arguments are global.
proc sram_arc {name out path_delay} {
  set ::arc [list $name/clk $out $path_delay]
  with_output_to_variable text {
    report_checks -from [get_pins [lindex $::arc 0]] -through [get_pins [lindex $::arc 1]] \
      -path_delay [lindex $::arc 2] -format full -digits 4
  }
  foreach line [split $text \n] {
    if {[string first " $out (" $line] >= 0} {
      return [lindex [regexp -inline -all {\S+} $line] 0]
    }
  }
  puts "FLAT TIMING FAIL: no $path_delay path from $name/clk through $out"
  exit 1
}

foreach ref {fakeram7_128x64 fakeram7_64x256} {
  set macros [get_cells -hierarchical -filter "ref_name == $ref" *]
  if {![llength $macros]} {
    puts "FLAT TIMING FAIL: no instance of $ref"
    exit 1
  }
  set name [get_full_name [lindex $macros 0]]
  set out ""
  foreach pin [get_pins $name/rd_out*] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      set out [get_full_name $pin]
      break
    }
  }
  if {$out eq ""} {
    puts "FLAT TIMING FAIL: no loaded output of $name"
    exit 1
  }
  set late [sram_arc $name $out max]
  set early [sram_arc $name $out min]
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$ref]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$ref]
  set late_ratio [expr {$late / [sram_arc $name $out max]}]
  set early_ratio [expr {$early / [sram_arc $name $out min]}]
  puts [format "flat: %s clock to %s late x%.3f early x%.3f" $ref $out $late_ratio $early_ratio]
  if {abs($late_ratio - 1.10) > 0.002 || abs($early_ratio - 0.90) > 0.002} {
    puts [format "FLAT TIMING FAIL: %s is derated x%.3f late and x%.3f early, not x1.10 and x0.90" $ref $late_ratio $early_ratio]
    exit 1
  }
}
read_sdc $::env(SRAM_SDC_FILE)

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
