set directory $::env(POWER_DIR)
set runs {idle workload}

# INPUTS
# Every file must be there, and each SPEF must be written for its level,
# before anything is loaded.
set faults {}
foreach key {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILE} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    lappend faults "missing input $key ([expr {[info exists ::env($key)] ? $::env($key) : {unset}}])"
  }
}
foreach run $runs {
  if {![file readable $directory/$run/run.vcd]} {
    lappend faults "missing activity $directory/$run/run.vcd"
  }
}
foreach {key design} {TOP_SPEF gcu_top SLICE_SPEF gcu_slice} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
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
    puts "IDLE POWER FAIL: $fault"
  }
  exit 1
}

# LIBRARIES
foreach library $::env(POWER_LIBS) {
  read_liberty $library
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
  puts "IDLE POWER FAIL: the top netlist has no slice"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# A driver whose net reaches no load has no wire and so no parasitics: unread
# input bits, spare gates and unused SRAM outputs. So has a port buffer that
# abuts its output pin. Any other is counted against the check.
set annotation $directory/parasitics.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  puts "IDLE POWER FAIL: no annotation count in $annotation"
  exit 1
}
set loaded {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    lappend loaded $name
    continue
  }
  # An unconnected pin inside a slice gives the net NULL.
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
set parasitics "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
foreach name [lrange $loaded 0 9] {
  append parasitics "\nparasitics: no wire on $name"
}

# INSTANCES
# Every cell with a timing view, so the fill and tap cells drop out. The
# breakdown takes each cell's type, whether it drives a clock, and the
# activity of every clock pin and of every clock driver.
set cells [get_cells -hierarchical -filter "is_hierarchical == 0 && ref_name !~ FILLER* && ref_name !~ TAPCELL*" *]
set clock_pins [get_pins -of_objects $cells -filter "name == CLK"]
set tree_pins {}
set handle [open $directory/instances.txt w]
foreach cell $cells {
  set tree 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      set tree 1
      lappend tree_pins $pin
    }
  }
  puts $handle "[get_full_name $cell] [get_property $cell ref_name] $tree"
}
close $handle

# The loads of every clock driver, followed through the slices' clock pins.
set handle [open $directory/clock_loads.txt w]
foreach pin $tree_pins {
  set loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {[get_property $load is_hierarchical]} {
      foreach inner [get_pins -of_objects [get_nets [get_full_name $load]] -filter "direction == input"] {
        lappend loads [get_full_name $inner]
      }
    } else {
      lappend loads [get_full_name $load]
    }
  }
  puts $handle "[get_full_name $pin] [join $loads]"
}
close $handle
set clock_pins [concat $clock_pins $tree_pins]

# ACTIVITY AND POWER
# Both runs dump every net of the block, so the second file replaces the
# first one's activity on every pin.
foreach run $runs {
  read_vcd -scope $::env(ACTIVITY_SCOPE) $directory/$run/run.vcd
  set report $directory/$run.rpt
  report_activity_annotation > $report
  set handle [open $report a]
  puts $handle $parasitics
  puts $handle "clocks: propagated, [llength $slices] slices"
  close $handle
  report_power -digits 6 >> $report
  report_power -instances $cells -digits 9 > $directory/$run.cells
  set handle [open $directory/$run.clocks w]
  foreach pin $clock_pins {
    puts $handle "[get_full_name $pin] [lindex [get_property $pin activity] 0]"
  }
  close $handle
}
