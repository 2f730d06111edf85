source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# TREES
# A tree stage of its own (TREE_STAGE) builds the trees on views in which the
# slices' insertion delay is lowered by the lead that they need, and this
# stage takes its database. Otherwise the trees are built here.
if {![info exists ::env(TREE_STAGE)]} {
  source [file dirname [info script]]/tree_build.tcl
}

# STREAM INPUT REGISTERS
# The inputs are budgeted from the mean clock arrival, and a register that
# is clocked at the mean needs hold cells for the 5% derates on its whole
# clock path. The vertex input gates take the clock one level up the tree,
# which brings their registers ahead of the mean within the port skew limit.
# Where STREAM_GATES_UP names idx, the index input gates do the same.
set raised_gates {u_vtx_input.u_main_gate.u_icg u_vtx_input.u_skid_gate.u_icg}
if {[info exists ::env(STREAM_GATES_UP)] && "idx" in [split $::env(STREAM_GATES_UP) ,]} {
  lappend raised_gates u_idx_input.u_main_gate.u_icg u_idx_input.u_skid_gate.u_icg
}
foreach name $raised_gates {
  set pin [[$block findInst $name] findITerm CLK]
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "clock: $name is not driven by a tree buffer"
  }
  set upper [[$driver findITerm A] getNet]
  $pin disconnect
  $pin connect $upper
  puts "clock: $name moved from [$net getName] to [$upper getName]"
}

# SLICE CLOCK PINS
# The builder balances each slice pin to its view's insertion delay at the
# slow corner. At the fast corner the slice's own tree is quicker than the
# top's in proportion, so the record outputs reach the merge queues inside
# hold. Buffers ahead of every slice pin delay the slices until those paths
# meet hold by 20 ps at the fast corner before repair, which the record
# paths' setup slack pays for. Without them, repair put up to 990 hold
# cells on the merge queues, and with a bound of 10 ps still 360.
set slice_pins [get_pins -of_objects [get_cells * -filter "ref_name == gcu_slice"] -filter "name == clk"]
set slice_outputs [get_pins -of_objects [get_cells * -filter "ref_name == gcu_slice"] -filter "direction == output"]
proc worst_hold_at {pins} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set stage 0} {$stage < 6} {incr stage} {
  set worst [worst_hold_at $slice_outputs]
  if {$worst >= 20.0} {
    break
  }
  foreach pin $slice_pins {
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_SL \
      -buffer_name slice_clock_delay -net_name slice_clock_delay
  }
  estimate_parasitics -placement
}
puts [format "clock: %d buffers ahead of each slice pin, hold at the slice outputs %.1f ps" $stage $worst]

# CLOCK ARRIVALS
proc mean_clock_arrival_of {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property [get_pins -of_objects $register -filter "name == CLK"] arrival_max_rise]}]
  }
  expr {$sum / [llength $registers]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# AXI CLOCK
# The register block's shadow registers on axi_clk feed the active
# configuration on core_clk. The builder left the axi_clk tree about 60 ps
# shorter than the core tree at those registers, and repair put up to ten
# hold cells on each configuration bit. Small buffers ahead of the axi_clk
# root bring its registers to within 20 ps of the mean arrival of the core
# registers they feed. At 10 ps the counters' clear paths from the register
# block lost 30 ps of setup.
set axi_registers [lmap pin [all_registers -clock axi_clk -edge_triggered -clock_pins] { $pin instance }]
set meeting [lmap register [get_cells -filter "is_sequential" u_regs_core.*] {
  if {![string match SDF* [get_property $register ref_name]]} continue
  set register
}]
set core_mean [mean_clock_arrival_of $meeting]
set axi_root_loads [lmap iterm [[[$block findBTerm axi_clk] getNet] getITerms] { set iterm }]
for {set stage 0} {$stage < 16} {incr stage} {
  if {[mean_clock_arrival_of $axi_registers] >= $core_mean - 20.0} {
    break
  }
  insert_buffer -load_pins [lmap iterm $axi_root_loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
    -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name axi_clock_delay -net_name axi_clock_delay
  set axi_root_loads [lmap iterm [[[$block findBTerm axi_clk] getNet] getITerms] { set iterm }]
  estimate_parasitics -placement
}
puts [format "clock: %d buffers ahead of the axi_clk tree, its registers at %.1f ps, the core registers they feed at %.1f ps" \
  $stage [mean_clock_arrival_of $axi_registers] $core_mean]

# LEAD OF THE VERTEX INPUT REGISTERS
# The port skew limit is 5% of the period. At 833 ps the vertex input gates,
# moved one level up the tree, put their registers 45 ps ahead of the mean
# arrival at the port registers, over the limit of 41.7 ps. Where
# STREAM_LEAD is given (in ps), buffers go ahead of both gates until the
# earliest of their registers leads that mean by no more than it.
set core_port_registers [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set register [$pin instance]
  set name [get_full_name $register]
  if {![string match u_vtx_input.* $name] && ![string match u_idx_input.* $name] && ![string match u_output.* $name]} continue
  set register
}]
set stream_gates {u_vtx_input.u_main_gate.u_icg u_vtx_input.u_skid_gate.u_icg}
proc stream_register_lead {} {
  global core_port_registers
  set earliest 1e9
  foreach register [get_cells {u_vtx_input.main_entry_q* u_vtx_input.skid_entry_q*}] {
    set earliest [expr {min($earliest, [get_property [get_pins -of_objects $register -filter "name == CLK"] arrival_max_rise])}]
  }
  expr {[mean_clock_arrival_of $core_port_registers] - $earliest}
}

# SIGN-OFF READING
# Placement estimates put the vertex input registers 39 ps late at 833 ps and
# the mean only 21 ps late, since they price the west trunk above the routed
# wire and the east trunk below it. The lead read 24.8 ps where sign-off found
# 45.4 ps. STREAM_LEAD_READING=signoff reads it on a trial global route priced
# by the extraction rules, against the mean of every register of the clock as
# sign-off takes it, and then takes the trial back. The trial uses the
# router's own commands, so its reading comes from the hook folder.
set lead_reference "port registers"
if {[info exists ::env(STREAM_LEAD_READING)]} {
  if {$::env(STREAM_LEAD_READING) ne "signoff" || ![info exists ::env(STREAM_LEAD)]} {
    error "clock: STREAM_LEAD_READING takes only signoff, and needs STREAM_LEAD"
  }
  set core_port_registers [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property $pin name] ne "CLK"} continue
    $pin instance
  }]
  set lead_reference "registers of core_clk, on a trial global route"
  rename stream_register_lead estimated_stream_register_lead
  set reading [expr {[info exists ::env(ROUTER_HOOKS)] ? "$::env(ROUTER_HOOKS)/gcu_top_lead_reading.tcl" : ""}]
  if {$reading eq "" || ![file exists $reading]} {
    error "clock: STREAM_LEAD_READING=signoff needs the router's reading in its hook folder"
  }
  source $reading
}
if {[info exists ::env(STREAM_LEAD)]} {
  for {set stage 0} {$stage < 6} {incr stage} {
    set lead [stream_register_lead]
    puts [format "clock: vertex input registers %.1f ps ahead of the mean of %d $lead_reference" $lead \
      [llength $core_port_registers]]
    if {$lead <= $::env(STREAM_LEAD)} {
      break
    }
    foreach gate $stream_gates {
      insert_buffer -load_pins [list [get_pins $gate/CLK]] -buffer_cell BUFx2_ASAP7_75t_SL \
        -buffer_name stream_clock_delay -net_name stream_clock_delay
    }
    estimate_parasitics -placement
  }
  puts "clock: $stage buffers ahead of each vertex input gate"
}

# SCAN CHAINS BY LEAF
set leaves 0
for {set chain 0} {$chain <= 16} {incr chain} {
  incr leaves [restitch_by_leaf $block "scan_out\[$chain\]"]
}
puts "scan: [remove_dangling_buffers $block] buffers left without a load removed, $leaves leaves on the chains"

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists. The flow leaves
# scan_en free, so that the shift paths get hold repair too.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
report_clock_skew
report_stage_timing 4_cts_tree slow
report_stage_timing 4_cts_tree fast

# REPAIR
# Hold is repaired 5 ps beyond the uncertainty, for extraction. A margin of
# 10 ps took 7,900 hold buffers on the placed slice views, most of them on
# the scan chains' short links.
repair_design
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 5
global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies {VDD VSS}

write_stage 4_cts

# SPARE FLOPS
# Every spare flop must hang on a leaf that no clock gate drives, so that a
# flop taken into use in B0 sees every edge of the logic it joins.
set gated 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr spare_flops
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      incr gated
      break
    }
    set net [[lindex [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
  }
}
puts "clock: $spare_flops spare flops, $gated behind a clock gate"
if {$gated || !$spare_flops} {
  error "clock: $gated of $spare_flops spare flops are not on ungated leaves"
}

# SCAN ENABLE
# scan_en is held by case analysis in both modes, so only its fanout shows
# whether it has a tree.
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
puts "clock: scan_en tree, widest fanout $widest"
if {$widest > 128} {
  error "clock: scan_en drives $widest pins from one net"
}

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_stage_timing 4_cts slow
report_stage_timing 4_cts fast
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
