source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gcu_slice"} continue
  set inst
}]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# SPINE CENTRE
# The compact top's record queues gathered on the spine's centre line in its
# east half, under the four record lanes, and left gcell edges there over
# capacity at the first global route. A partial blockage over the middle
# third of the spine's height, east of the die's middle, holds cells there
# to SPINE_CENTRE_DENSITY percent and moves them toward the slices' pins.
# The taps under it are fixed, so it is taken away before legalization.
if {[info exists ::env(SPINE_CENTRE_DENSITY)]} {
  set north [set south {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gcu_slice"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      lappend north [$box yMin]
    } else {
      lappend south [$box yMax]
    }
  }
  set spine_bottom [microns [tcl::mathfunc::max {*}$south]]
  set spine_top [microns [tcl::mathfunc::min {*}$north]]
  set third [expr {($spine_top - $spine_bottom) / 3.0}]
  set die [$block getDieArea]
  set band [list [microns [expr {([$die xMin] + [$die xMax]) / 2}]] [expr {$spine_bottom + $third}] \
    [microns [$die xMax]] [expr {$spine_top - $third}]]
  set centre_blockage [odb::dbBlockage_create $block {*}[lmap value $band { expr {round($value * $dbu)} }]]
  $centre_blockage setMaxDensity $::env(SPINE_CENTRE_DENSITY)
  puts "place: cells held to $::env(SPINE_CENTRE_DENSITY)% in the spine's centre band $band"
}

# PIN EDGES
# With the centre band, the compact top's record queues packed against the
# south slices' pin edges, where the pins' wires turn onto the horizontal
# layers, and the first global route left 113 gcell edges over there. Strips
# PIN_EDGE_HEIGHT um high along both pin edges of the spine hold cells to
# PIN_EDGE_DENSITY percent during global placement, and go with the band.
set edge_strips {}
if {[info exists ::env(PIN_EDGE_DENSITY)]} {
  set south_edge [microns [tcl::mathfunc::max {*}[lmap inst $slices {
    if {[$inst getOrient] eq "R0"} continue
    [$inst getBBox] yMax
  }]]]
  set north_edge [microns [tcl::mathfunc::min {*}[lmap inst $slices {
    if {[$inst getOrient] ne "R0"} continue
    [$inst getBBox] yMin
  }]]]
  set die [$block getDieArea]
  foreach {low high} [list $south_edge [expr {$south_edge + $::env(PIN_EDGE_HEIGHT)}] \
      [expr {$north_edge - $::env(PIN_EDGE_HEIGHT)}] $north_edge] {
    set strip [odb::dbBlockage_create $block [$die xMin] [expr {round($low * $dbu)}] [$die xMax] [expr {round($high * $dbu)}]]
    $strip setMaxDensity $::env(PIN_EDGE_DENSITY)
    lappend edge_strips $strip
  }
  puts "place: cells held to $::env(PIN_EDGE_DENSITY)% within $::env(PIN_EDGE_HEIGHT) um of the pin edges at $south_edge and $north_edge"
}

# FIRST PLACEMENT
# A wire-length placement only, to give the spares and the scan chains their
# places. The compact top's record queues packed to that density in the
# east half of its shorter spine, under the record lanes, and the global
# route overflowed there, so it spreads them further (PLACE_DENSITY).
set density 0.6
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
global_placement -density $density

# SPARE CELLS
# The top's groups lie in the spine and the channels, and the slices' own
# groups cover the points inside them. Two rows of groups at a quarter and
# three quarters of the spine's height, 30 um apart, reach every spine point
# within 21 um. Each channel between two slices or a slice and the die edge
# gets groups at a sixth, a half and five sixths of its length. Points get
# a second set in turn until the sets make up 2% of the top's cell area once
# routed. The tree, hold and repair cells added 11% to the placed cell area,
# so the sets are sized for 2.4% of it. The dense group of two sets stands
# beside the registers, where B0's status change goes.
set share 0.024
set spine_bottom [tcl::mathfunc::min {*}[lmap inst $slices { microns [[$inst getBBox] yMax] }]]
set spine_top [tcl::mathfunc::max {*}[lmap inst $slices { microns [[$inst getBBox] yMin] }]]
set spine_height [expr {$spine_top - $spine_bottom}]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

set points {}
set steps [expr {int(ceil($die_width / 30.0))}]
for {set step 0} {$step < $steps} {incr step} {
  foreach level {0.25 0.75} {
    lappend points [list [expr {($step + 0.5) * $die_width / $steps}] [expr {$spine_bottom + $level * $spine_height}]]
  }
}
set edges [lsort -real -unique [concat 0.0 $die_width \
  [lmap inst $slices { microns [[$inst getBBox] xMin] }] \
  [lmap inst $slices { microns [[$inst getBBox] xMax] }]]]
foreach {west east} $edges {
  set x [expr {($west + $east) / 2}]
  foreach level {0.1667 0.5 0.8333} {
    lappend points [list $x [expr {$level * $spine_bottom}]]
    lappend points [list $x [expr {$spine_top + $level * ($die_height - $spine_top)}]]
  }
}

set sets [expr {int(ceil($share * [standard_cell_area $block] / [spare_set_area R])) - 2}]
set targets {}
while {[llength $targets] < $sets} {
  lappend targets {*}$points
}
set targets [lrange $targets 0 [expr {max($sets, [llength $points]) - 1}]]

set register_cells [lmap inst [$block getInsts] {
  if {![string match u_regs* [$inst getName]]} continue
  set inst
}]
if {![llength $register_cells]} {
  error "place: no cells of the register block found"
}
set register_x [expr {[tcl::mathop::+ {*}[lmap inst $register_cells { microns [lindex [$inst getLocation] 0] }]] / [llength $register_cells]}]
set register_y [expr {[tcl::mathop::+ {*}[lmap inst $register_cells { microns [lindex [$inst getLocation] 1] }]] / [llength $register_cells]}]

# Spare flops hang on the free-running core clock, which reaches them
# through no clock gate.
set core_clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spares [insert_spare_groups $targets [list $register_x $register_y] $share R $core_clock $scan_enable]
global_connect
detailed_placement
lock_spares $spares

# Points inside the slices are covered by the slices' own groups.
check_spare_coverage 25.0 gcu_slice

# SCAN CHAINS
# Chains 0 to 15 run on the core clock. Chain c enters at scan_in[c], runs
# through the two slice chains that the RTL wires to it, and then through its
# share of the top's core flops, spares included, to scan_out[c]. The top's
# flops come after the slices' chains, so that every slice scan input keeps
# the driver that the RTL gives it and the slices' inputs match the RTL in
# functional mode. Chain 16 holds the flops on
# axi_clk alone, from scan_in[16] to scan_out[16]. Flops are shared out by
# halving the chains and the flops alike, along whichever axis the chains'
# slice pins spread more, so that each chain takes the flops nearest its
# pin, and every chain gets the same count to one flop.
proc split_flops {flops chains} {
  if {[llength $chains] == 1} {
    return [list [lindex $chains 0] $flops]
  }
  set xs [lmap chain $chains { lindex $chain 1 }]
  set ys [lmap chain $chains { lindex $chain 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set chains [lsort -real -index $axis $chains]
  set flops [lsort -real -index $axis $flops]
  set half [expr {[llength $chains] / 2}]
  set cut [expr {[llength $flops] * $half / [llength $chains]}]
  concat [split_flops [lrange $flops 0 [expr {$cut - 1}]] [lrange $chains 0 [expr {$half - 1}]]] \
         [split_flops [lrange $flops $cut end] [lrange $chains $half end]]
}

# A chain is walked in bands 5 um high, alternating direction in each band,
# towards its end: upwards for a north slice, downwards for a south one.
proc chain_order {flops upwards} {
  set walk [lmap flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / 5.0))}]
    if {!$upwards} {
      set band [expr {-$band}]
    }
    list $inst $band [expr {$band % 2 ? -$x : $x}]
  }]
  lmap flop [lsort -integer -index 1 [lsort -real -index 2 $walk]] { lindex $flop 0 }
}

# The net that reaches a scan output is led through the flops' scan inputs,
# and the output is moved to the last flop's net.
proc stitch_tail {port flops} {
  global block
  set net [net_of_port $block $port]

  # The net keeps the slice's pin and loses the port, so it takes a name of
  # its own: written out under the port's name it would seem to drive the port.
  $net rename [string map {[ _ ] {}} $port]_slices
  set last [stitch_flops $net $flops]
  move_port_to_net $block $port $last
  puts "scan: [llength $flops] flops ahead of $port"
  return $last
}

# The port's net is led through the flops' scan inputs, and whatever it fed
# before is fed by the last flop instead.
proc stitch_chain {port flops} {
  global block
  set net [net_of_port $block $port]
  set loads [$net getITerms]
  set outputs [lmap bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} continue
    $bterm getName
  }]
  foreach iterm $loads {
    $iterm disconnect
  }
  set net [stitch_flops $net $flops]
  foreach iterm $loads {
    $iterm connect $net
  }
  foreach output $outputs {
    move_port_to_net $block $output $net
  }
  puts "scan: $port runs through [llength $flops] flops"
  return $net
}

set core_flops {}
set axi_flops {}
foreach domain {core_clk axi_clk} {
  foreach cell [all_registers -clock $domain -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set flop [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$domain eq "core_clk"} {
      lappend core_flops $flop
    } else {
      lappend axi_flops $flop
    }
  }
}
set scan_count [llength [scan_flops]]
if {[llength $core_flops] + [llength $axi_flops] != $scan_count} {
  error "scan: $scan_count scan flops, of which [llength $core_flops] on core_clk and [llength $axi_flops] on axi_clk"
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [net_of_port $block $port]
  set ends [lmap iterm [$net getITerms] { $iterm getBBox }]
  if {[llength $ends] != 1} {
    error "scan: $port is reached from [llength $ends] pins, expected one slice pin"
  }
  set end [lindex $ends 0]
  lappend chains [list $port [microns [expr {([$end xMin] + [$end xMax]) / 2}]] [microns [expr {([$end yMin] + [$end yMax]) / 2}]]]
}
foreach {chain flops} [split_flops $core_flops $chains] {
  lassign $chain port x y
  stitch_tail $port [lreverse [chain_order $flops [expr {$y > $spine_top - 1.0}]]]
}
set last [stitch_chain "scan_in\[16\]" [chain_order $axi_flops 1]]
move_port_to_net $block "scan_out\[16\]" $last
check_constraints

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which repair leaves in
# place. scan_en is held by case analysis and is left out.
buffer_ports

# TIMING-DRIVEN PLACEMENT
# The placer's own repair passes are turned off. Run at an overflow of 0.3,
# they cut every spine net into 60 um pieces and kept the buffers, 3,200 to
# 4,400 of them. Settings of the router's own for this stage come from its
# hook folder (ROUTER_HOOKS), if one is given. Repair then buffers the long
# spine nets for slew, and a setup repair follows, because the lone buffers
# that slew repair strings along a net of several hundred um cost the far
# paths about 80 ps.
if {[info exists ::env(ROUTER_HOOKS)] && [file exists $::env(ROUTER_HOOKS)/gcu_top_place.tcl]} {
  source $::env(ROUTER_HOOKS)/gcu_top_place.tcl
}
set_opt_config -disable_buffer_pruning 1
global_placement -incremental -timing_driven -density $density -keep_resize_below_overflow 0
if {[info exists centre_blockage]} {
  odb::dbBlockage_destroy $centre_blockage
}
foreach strip $edge_strips {
  odb::dbBlockage_destroy $strip
}
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies {VDD VSS}

# REPORTS
# The slices are timed by their views. Besides the worst paths, the spine's
# own paths are reported by kind: from the dealer to the slices, from the
# slices to the merge nodes, along the lanes to the output, and the ports.
estimate_parasitics -placement
report_stage_timing 3_place slow
report_stage_timing 3_place fast
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {fanout capacitance slew} -digits 1

set slice_cells [get_cells * -filter "ref_name == gcu_slice"]
set slice_inputs [get_pins -of_objects $slice_cells -filter "direction == input"]
report_path_group dealer_to_slices slow [get_cells u_dealer.*] $slice_inputs
report_path_group slices_to_merge slow $slice_cells [get_cells gen_column*]
report_path_group lanes_to_output slow [get_cells gen_column*] [get_cells u_output.*]
report_path_group stream_inputs slow [get_ports {vtx_* idx_*} -filter "direction == input"] [all_registers]
report_path_group stream_readies slow [all_registers] [get_ports {vtx_ready idx_ready}]
report_path_group record_ready slow [get_ports rec_ready] [all_registers]
report_path_group record_outputs slow [all_registers] [get_ports {rec_valid rec_data* rec_keep*}]
report_path_group axi_inputs slow [get_ports axi_* -filter "direction == input"] [all_registers]
report_path_group axi_outputs slow [all_registers] [get_ports axi_* -filter "direction == output"]

report_design_area
write_stage 3_place
