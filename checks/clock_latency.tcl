set level $::env(LATENCY_LEVEL)

# INPUTS
# Every file must be there, and the SPEF must be written for this level,
# before anything is loaded.
set faults {}
set keys {INPUT_DB SPEF_FILE SDC_FILE}
if {$level eq "gcu_top"} {
  lappend keys SLICE_LIB_SLOW
} elseif {$level ne "gcu_slice"} {
  lappend faults "no level $level"
}
foreach key $keys {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    lappend faults "missing input $key ([expr {[info exists ::env($key)] ? $::env($key) : {unset}}])"
  }
}

# The bound on the core registers' mean, when given, is two latencies in ps,
# the lower first.
set register_range {}
if {[info exists ::env(LATENCY_REGISTER_RANGE)]} {
  if {[regexp {^\s*((?:0|[1-9]\d*)(?:\.\d+)?)\s+((?:0|[1-9]\d*)(?:\.\d+)?)\s*$} $::env(LATENCY_REGISTER_RANGE) -> low high] && $low <= $high} {
    set register_range [list $low $high]
  } else {
    lappend faults "LATENCY_REGISTER_RANGE is '$::env(LATENCY_REGISTER_RANGE)', not two latencies in ps, the lower first"
  }
}

if {![llength $faults]} {
  set handle [open $::env(SPEF_FILE)]
  set header [read $handle 4096]
  close $handle
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> found]} {
    lappend faults "$::env(SPEF_FILE) has no SPEF header"
  } elseif {$found ne $level} {
    lappend faults "$::env(SPEF_FILE) is the SPEF of $found, not of $level"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "CLOCK LATENCY FAIL: $fault"
  }
  exit 1
}

# LIBRARIES
# Slow corner only. The top times its slices by the slice's own view.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $libraries/asap7sc7p5t_${group}_${flavor}_SS_nldm_$version.lib.gz
  }
  read_liberty $libraries/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
if {$level eq "gcu_top"} {
  read_liberty $::env(SLICE_LIB_SLOW)
} else {
  foreach macro {fakeram7_128x64 fakeram7_64x256} {
    read_liberty $libraries/$macro.lib
  }
}

# DESIGN
# The top's database holds the slice's abstract, so its LEF is not read again.
read_db $::env(INPUT_DB)
set block_name [[ord::get_db_block] getName]
if {$block_name ne $level} {
  puts "CLOCK LATENCY FAIL: $::env(INPUT_DB) holds $block_name, not $level"
  exit 1
}

# The port delays play no part in the clock arrivals, so the constraints are
# read once, without the reference pins that they pick behind a built tree.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# TREES
# Each clock is followed from its port through buffers, inverters and clock
# gates. Every other pin that it reaches is a sink, at as many cells from the
# port as it passed.
proc repeater {cell} {
  regexp {^(BUF|INV|HB)} [get_property $cell ref_name]
}

proc output_net {cell} {
  get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

proc walk_tree {clock} {
  set root [get_nets -quiet -of_objects [get_property $clock sources]]
  set tree [dict create nets {} sinks {} buffers {} gates {}]
  set pending [list $root 0]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    if {$net eq ""} continue
    dict lappend tree nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [$pin instance]
      set master [get_property $cell ref_name]
      if {[repeater $cell]} {
        dict update tree buffers counts { dict incr counts $master }
        lappend pending [output_net $cell] [expr {$depth + 1}]
      } elseif {[string match {ICG*} $master] && [get_name $pin] eq "CLK"} {
        dict update tree gates counts { dict incr counts $master }
        lappend pending [output_net $cell] [expr {$depth + 1}]
      } else {
        dict set tree sinks [get_full_name $pin] $depth
      }
    }
  }
  return $tree
}

# A series run is a chain of buffers or inverters, each of which drives only
# the next. Both procs return the run's length and the pin at its far end.
proc series_from_port {clock} {
  set end [get_property $clock sources]
  set net [get_nets -quiet -of_objects $end]
  set count 0
  while {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1 || ![repeater [[lindex $loads 0] instance]]} {
      break
    }
    incr count
    set end [get_pins -of_objects [[lindex $loads 0] instance] -filter "direction == output"]
    set net [get_nets -quiet -of_objects $end]
  }
  list $count $end
}

proc series_ahead_of {pin} {
  set count 0
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1 || [llength $driver] != 1 ||
        ![repeater [[lindex $driver 0] instance]]} {
      return [list $count $pin]
    }
    incr count
    set pin [get_pins -of_objects [[lindex $driver 0] instance] -filter "direction == input"]
  }
}

# LATENCY
# The late arrival of the rising edge at each pin, with the derates of the
# constraints, less the clock's own rising edge.
proc latency_of {pin rise} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    return ""
  }
  expr {$arrival - $rise}
}

proc report_group {clock_name group latencies depths} {
  set values [dict values $latencies]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  set order [lsort -real -stride 2 -index 1 $latencies]
  puts [format "FIGURE %s %s count=%d mean_ps=%.1f sd_ps=%.1f min_ps=%.1f max_ps=%.1f" $clock_name $group $count \
    $mean [expr {sqrt($square / $count)}] [lindex $order 1] [lindex $order end]]
  set levels [dict values $depths]
  puts [format "FIGURE %s %s_levels min=%d mean=%.2f max=%d" $clock_name $group [tcl::mathfunc::min {*}$levels] \
    [expr {double([tcl::mathop::+ {*}$levels]) / [llength $levels]}] [tcl::mathfunc::max {*}$levels]]
  puts [format "latency: %s %s earliest %s at %.1f ps, latest %s at %.1f ps" $clock_name $group \
    [lindex $order 0] [lindex $order 1] [lindex $order end-1] [lindex $order end]]
  return $mean
}

# Register clock pins of every clock, and of none
set register_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $register_pins {
  if {![sta::is_clock $pin] || [latency_of $pin 0.0] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] of [llength $register_pins] register clock pins have no clock arrival,\
    such as [join [lrange $unclocked 0 4] {, }]"
}

set trees {}
set register_means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set tree [walk_tree $clock]
  set sinks [dict get $tree sinks]

  # Sinks by kind
  set groups [dict create registers {} srams {} slices {}]
  set depths [dict create registers {} srams {} slices {}]
  set off_tree 0
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set group [switch -glob [get_property [$pin instance] ref_name] {
      gcu_slice { list slices }
      fakeram7_* { list srams }
      default { list registers }
    }]
    set full [get_full_name $pin]
    set latency [latency_of $pin $rise]
    if {$latency eq ""} continue
    if {![dict exists $sinks $full]} {
      incr off_tree
      continue
    }
    dict set groups $group $full $latency
    dict set depths $group $full [dict get $sinks $full]
  }
  if {$off_tree} {
    lappend faults "$off_tree register clock pins of $name are not reached through buffers, inverters and clock gates"
  }
  if {![dict size [dict get $groups registers]]} {
    lappend faults "$name has no register sinks"
  } else {
    dict set register_means $name [report_group $name registers [dict get $groups registers] [dict get $depths registers]]
  }

  # SRAMs and slices
  foreach group {srams slices} {
    if {[dict size [dict get $groups $group]]} {
      report_group $name $group [dict get $groups $group] [dict get $depths $group]
      dict for {pin latency} [dict get $groups $group] {
        lassign [series_ahead_of [get_pins $pin]] count start
        set run [expr {$latency - [latency_of $start $rise]}]
        puts [format "latency: %s %s at %.1f ps, %d cells from the port, a series run of %d ahead of it taking %.1f ps" \
          $name $pin $latency [dict get $depths $group $pin] $count $run]
      }
    }
  }

  # Tree cells
  set buffers [dict get $tree buffers]
  set gates [dict get $tree gates]
  foreach {group counts} [list buffers $buffers clock_gates $gates] {
    set by_master [lmap {master count} [lsort -stride 2 $counts] { format %s=%d $master $count }]
    puts [string trim "FIGURE $name $group count=[tcl::mathop::+ 0 {*}[dict values $counts]] [join $by_master]"]
  }
  lassign [series_from_port $clock] count end
  puts [format "FIGURE %s root series_buffers=%d series_ps=%.1f" $name $count [expr {$count ? [latency_of $end $rise] : 0.0}]]
  set other [expr {[dict size $sinks] - [tcl::mathop::+ {*}[lmap group {registers srams slices} { dict size [dict get $groups $group] }]]}]
  if {$other} {
    puts "latency: $name reaches $other pins that are no register clock pins"
  }
  dict set trees $name $tree
}

# REGISTER BOUND
# The mean is judged as printed, to a tenth of a ps.
if {[llength $register_range]} {
  lassign $register_range low high
  if {![dict exists $register_means core_clk]} {
    lappend faults "no core_clk register mean to hold to $low to $high ps"
  } else {
    set mean [format %.1f [dict get $register_means core_clk]]
    set verdict [expr {$mean >= $low && $mean <= $high ? "within" : "outside"}]
    puts "latency: core_clk registers mean $mean ps, bound $low to $high ps, $verdict"
    if {$verdict eq "outside"} {
      lappend faults "core_clk registers mean $mean ps, outside the bound of $low to $high ps"
    }
  }
}

# Each level must show its macros: the slice its SRAMs, the top its slices.
set expected [dict get {gcu_slice fakeram7_* gcu_top gcu_slice} $level]
if {![llength [get_cells -quiet -filter "ref_name =~ $expected" *]]} {
  lappend faults "$level has no $expected instance"
}
if {$level eq "gcu_top"} {
  puts "latency: no SRAM at the top, since every SRAM is inside a slice, whose view hides it"
}

# PARASITICS OF THE TREES
# Every net of the trees must have its extracted wire. The report escapes
# brackets in names, the queries do not.
set count unknown
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
  lappend faults "no annotation count in the parasitics report"
}
set unannotated {}
foreach line [lrange [split $report \n] 1 end] {
  dict set unannotated [string map {\\ ""} [string trim $line]] 1
}
set bare {}
dict for {name tree} $trees {
  foreach net [dict get $tree nets] {
    foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] [get_ports -quiet -of_objects $net]] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        lappend bare [get_full_name $net]
      }
    }
  }
}
puts "latency: $count drivers without parasitics, [llength $bare] of them on a clock tree"
if {[llength $bare]} {
  lappend faults "[llength $bare] clock tree nets have no parasitics, such as [join [lrange $bare 0 4] {, }]"
}

# VERDICT
if {[llength $faults]} {
  foreach fault $faults {
    puts "CLOCK LATENCY FAIL: $fault"
  }
  exit 1
}
puts "CLOCK LATENCY PASS: $level at the slow corner, [llength $register_pins] register and macro clock pins on\
  [join [lmap clock [all_clocks] { get_name $clock }] { and }]"
