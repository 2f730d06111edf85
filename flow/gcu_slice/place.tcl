source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stages.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# A wire-length placement only, to give the spares and the scan chains their
# places.
global_placement -density 0.6

# SPARE CELLS
# Groups lie on a grid of at most 30 um, finer where 2% of the cell area
# needs more groups. The area is the routed one: the tree, hold and repair
# cells added 14% to the placed cell area, so the sets are sized for 2.4% of
# it. A dense group of four sets (eight flops, 48 gates)
# stands in the middle of the gather channel, where B0's gather change goes.
# Grid points over a macro move to the nearest row.
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set share 0.024
set dense_sets 4
set sets [expr {int(ceil($share * [standard_cell_area $block] / [spare_set_area R])) - $dense_sets}]
set pitch [expr {min(30.0, sqrt($core_width * $core_height / max($sets, 1)))}]
set columns [expr {int(ceil($core_width / $pitch))}]
set rows [expr {int(ceil($core_height / $pitch))}]
set targets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend targets [list \
      [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $core_width / $columns}] \
      [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $core_height / $rows}]]
  }
}

set west_banks {}
set east_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    if {[$inst getOrient] eq "MY"} {
      lappend west_banks [$inst getBBox]
    } else {
      lappend east_banks [$inst getBBox]
    }
  }
}
set channel_x [expr {([tcl::mathfunc::max {*}[lmap box $west_banks { $box xMax }]] + [tcl::mathfunc::min {*}[lmap box $east_banks { $box xMin }]]) / 2.0 / $dbu}]
set channel_y [expr {([tcl::mathfunc::min {*}[lmap box $west_banks { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $west_banks { $box yMax }]]) / 2.0 / $dbu}]

# The root clock gate is the one on clk whose gated clock feeds the group
# gates below it. The input registers' own gates on clk feed none.
set root_gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] ne $gate && [string match ICG* [[[$load getInst] getMaster] getName]]} {
      lappend root_gates $gate
      break
    }
  }
}
if {[llength $root_gates] != 1} {
  error "place: expected one root clock gate on clk, found [llength $root_gates]"
}
set gated_clock [[[lindex $root_gates 0] findITerm GCLK] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

set spares [insert_spare_groups $targets [list $channel_x $channel_y] $share R $gated_clock $scan_enable $dense_sets]
global_connect
detailed_placement
lock_spares $spares
check_spare_coverage 25.0

# SCAN CHAINS
# Four chains by location, spare flops included, from scan_in[k] to
# scan_out[k]. The slice has no synchronizer, so no chain can end on one.
set chain 0
foreach flops [order_by_location [scan_flops] 4] {
  set last [stitch_flops [net_of_port $block scan_in\[$chain\]] $flops]
  move_port_to_net $block scan_out\[$chain\] $last
  puts "scan: chain $chain has [llength $flops] flops"
  incr chain
}
check_constraints

# PORT BUFFERS
# Sign-off wants a buffer on every port that switches. The scan outputs
# are buffered too, now that they are on their chains.
buffer_ports

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density 0.6
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies {VDD VSS}

# REPORTS
estimate_parasitics -placement
report_stage_timing 3_place slow
report_stage_timing 3_place fast
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {fanout capacitance slew} -digits 1

report_gather_loop

report_design_area

# Static drop on both rails, an estimate with an input activity of 0.2 and
# 1.5 mW for each SRAM (SRAM_POWER_W for a speed grade). Sign-off measures
# it from the workload.
set sram_power 0.0015
if {[info exists ::env(SRAM_POWER_W)]} {
  set sram_power $::env(SRAM_POWER_W)
}
set_power_activity -input -activity 0.2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power -corner slow
  }
}
report_power -corner slow
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow

write_stage 3_place
