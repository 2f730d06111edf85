# INPUTS
set faults {}
foreach key {NETLIST SLICE_LIB} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    lappend faults "missing input $key ([expr {[info exists ::env($key)] ? $::env($key) : {unset}}])"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "RESET REACH FAIL: $fault"
  }
  exit 1
}

# LIBRARIES
# Only the connections and the pins' directions matter, so one corner serves.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $libraries/asap7sc7p5t_${group}_${flavor}_SS_nldm_$version.lib.gz
  }
  read_liberty $libraries/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_liberty $libraries/$macro.lib
}
read_liberty $::env(SLICE_LIB)

# DESIGN
read_verilog $::env(NETLIST)
link_design gcu_top
create_clock -name core_clk -period 943 [get_ports clk]
create_clock -name axi_clk -period 1886 [get_ports axi_clk]
set_case_analysis 0 [get_ports scan_en]

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc clock_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_full_name $clock]
  }
  return [lsort -unique $names]
}

proc endpoint_clock {cell} {
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref]} {
    return [clock_of [get_pins [get_full_name $cell]/CLK]]
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return [clock_of $pin]
    }
  }
  return {}
}

# A cell of one input (a buffer, inverter or delay cell) passes the fall on alone, so
# it counts as wire. Every other cell without state is logic.
proc is_wire {cell} {
  return [expr {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1}]
}

# Each endpoint as {pin kind clock path}, kind one of register, gate, macro, port, and
# path one of direct or logic.
proc reach {net} {
  global registers
  set found {}
  set seen [dict create [get_full_name $net] direct]
  set pending [list [list $net direct]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net path
    set pending [lrange $pending 1 end]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend found [list [get_full_name $port] port {} $path]
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set ref [get_property $cell ref_name]
      if {[dict exists $registers $name]} {
        lappend found [list [get_full_name $pin] register [endpoint_clock $cell] $path]
      } elseif {[string match ICG* $ref]} {
        lappend found [list [get_full_name $pin] gate [endpoint_clock $cell] $path]
      } elseif {[regexp {^(fakeram|gcu_slice)} $ref]} {
        lappend found [list [get_full_name $pin] macro [endpoint_clock $cell] $path]
      } else {
        set next [expr {[is_wire $cell] ? $path : "logic"}]
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set out_net [get_nets -quiet -of_objects $out]
          if {![llength $out_net]} continue
          set key [get_full_name $out_net]
          if {[dict exists $seen $key] && ([dict get $seen $key] eq "logic" || $next eq "direct")} continue
          dict set seen $key $next
          lappend pending [list $out_net $next]
        }
      }
    }
  }
  return $found
}

# SYNCHRONIZERS
# The output of each reset synchronizer, its second stage, falls at any point of the
# cycle. It may feed registers directly, as a further stage in either domain, and
# output ports. Through logic it may reach only the registers of its own domain that
# it resets synchronously, which holds for the AXI reset alone: the core's registers
# take the top's reset register. A clock-gate enable must never see it.
set other_clock [dict create core axi_clk axi core_clk]
set failures {}
foreach {domain pattern} {core u_core_reset_sync*stage2* axi u_axi_reset_sync*stage2*} {
  # Layout names tie cells after the flop they serve, so only registers count.
  set stages {}
  foreach cell [get_cells -quiet $pattern] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend stages $cell
    }
  }
  if {[llength $stages] != 1} {
    puts "RESET REACH FAIL: [llength $stages] registers match $pattern, not one"
    exit 1
  }
  set output [get_pins -of_objects $stages -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set counts [dict create]
  foreach item [reach $net] {
    lassign $item pin kind clock path
    dict incr counts "$kind $path [join $clock ,]"
    set fault ""
    if {$kind eq "port"} {
    } elseif {![llength $clock]} {
      set fault "unclocked $kind"
    } elseif {$kind eq "gate"} {
      set fault "clock-gate enable ($path)"
    } elseif {$path eq "logic" && [lsearch $clock [dict get $other_clock $domain]] >= 0} {
      set fault "[dict get $other_clock $domain] $kind through logic"
    } elseif {$path eq "logic" && $domain eq "core"} {
      set fault "core_clk $kind through logic"
    }
    if {$fault ne ""} {
      lappend failures "$domain reset reaches $fault: $pin"
    }
  }
  foreach key [lsort [dict keys $counts]] {
    puts "reach: $domain [get_full_name $stages] -> [dict get $counts $key] $key"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "RESET REACH FAIL: $failure"
}
if {[llength $failures]} {
  puts "RESET REACH FAIL: [llength $failures] endpoints in $::env(NETLIST)"
  exit 1
}
puts "RESET REACH PASS: $::env(NETLIST)"
