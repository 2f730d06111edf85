source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stages.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well ahead of the registers around them, which costs hold
# buffers on every address and data pin. Their clock pins are taken off
# before the tree and hung on a leaf of the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set registers {}
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[is_register_master [$master getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend registers [$load getInst]
    }
  }
  if {![llength $registers]} {
    error "clock: no register shares the clock net [$net getName] of [$inst getName]"
  }
  lappend sram_clocks $iterm $registers
  $iterm disconnect
}

# CLOCK GATES
# A gate of the smallest size needs a buffer of its own to reach its
# registers, which puts one more level on every branch, gated or not. The
# root gate and the group gates are sized up to drive their leaves.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  if {[string match u_root_gate.* [$inst getName]]} {
    replace_cell [$inst getName] ICGx5_ASAP7_75t_SL
  } else {
    replace_cell [$inst getName] ICGx3_ASAP7_75t_SL
  }
}

# TREE
# Clock wires are priced on M5, where the tree is routed, and not at the
# platform's 51 ohm/um. The slew bound of 70 ps at the slow corner is the
# limit of 60 ps at the typical corner, scaled by the buffers' 1.4 and less
# 15% for the routed wire (doc/plan.rst). The skew bound keeps the builder
# from spending skew on data paths, which would move the port budgets.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL \
  -max_skew 25 \
  -max_slew 70

# Each SRAM takes a buffer of its own beside its clock pin, driven from the
# net ahead of the leaf buffer of the nearest register that shared its clock
# net before the tree, so that the SRAM's own buffer stands in for a leaf.
# Hung on the leaf directly, three SRAMs on one leaf gave 172 ps of slew at
# the typical corner on its registers, against a limit of 60, and behind
# the leaf they were clocked 55 ps after their registers.
foreach {iterm registers} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach register $registers {
    set box [$register getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $register]
    }
  }
  set leaf [[[lindex $best 1] findITerm CLK] getNet]
  foreach load [$leaf getITerms] {
    if {[$load isOutputSignal]} {
      set leaf_buffer [$load getInst]
    }
  }
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "clock: the leaf [$leaf getName] is driven by [$leaf_buffer getName], not by a tree buffer"
  }
  set leaf [[$leaf_buffer findITerm A] getNet]
  $iterm connect $leaf
  set sram [[$iterm getInst] getName]
  set pin [get_pins -of_objects [get_cells $sram] -filter "name == clk"]
  set buffer [insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock]
  puts [format "clock: %s on %s through %s, %.1f um from %s" $sram [$leaf getName] [get_full_name $buffer] \
    [expr {[lindex $best 0] / double($dbu)}] [[lindex $best 1] getName]]
}

# SMALL CLOCKS
# A clock of ten registers or fewer can be left with no tree cell at all,
# which sign-off takes for a missing tree. Such a clock gets one buffer.
foreach clock [all_clocks] {
  set sinks [all_registers -clock_pins -clock $clock]
  if {[llength $sinks] > 10} {
    continue
  }
  set source_net [get_nets -of_objects [lindex [get_property $clock sources] 0]]
  set name [get_full_name $clock]
  insert_buffer -net [get_full_name $source_net] -buffer_cell BUFx4_ASAP7_75t_SL \
    -buffer_name ${name}_tree -net_name ${name}_leaf
  puts "clock: $name has [llength $sinks] registers and gets a buffer"
}

# CONSTRAINTS AFTER THE TREE
# The constraints hold scan_en low. The flow leaves it free, so that the
# shift paths into SI get hold repair too, and sign-off judges each mode
# with its own case analysis.
estimate_parasitics -placement
read_constraints_with_tree
unset_case_analysis [get_ports scan_en]
report_clock_skew
report_stage_timing 4_cts_tree slow
report_stage_timing 4_cts_tree fast

# REPAIR
# Hold is repaired 10 ps beyond the uncertainty. Half of that is for
# extraction, the other half for the top, where flat timing reads hold
# inside the slice 4 to 6 ps worse than the slice alone.
reserve_gather_loop
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement -verbose
check_supplies {VDD VSS}

# SCAN ENABLE
# scan_en is held by case analysis in both modes, so only its fanout shows
# whether it has a tree.
set enable_net [[$block findBTerm scan_en] getNet]
set widest 0
set pending [list $enable_net]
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
if {$widest > 64} {
  error "clock: scan_en drives $widest pins from one net"
}

# REPORTS
estimate_parasitics -placement
release_gather_loop
read_constraints_with_tree
unset_case_analysis [get_ports scan_en]
report_clock_skew
report_stage_timing 4_cts slow
report_stage_timing 4_cts fast
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {fanout capacitance slew} -digits 1
report_gather_loop
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 4_cts
