set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stages.tcl
source [file dirname [info script]]/../common/eco.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dir $::env(RESULTS_DIR)

# REVISION B0: GATHER ARBITRATION
# A queued write that has lost its bank in each of the last two cycles takes
# it in this one. Each bank's loss is registered (waited_once), and a second
# loss in a row sets write_forced for the next cycle. While it is set, the
# gather reads its triangle as not ready: no bank is requested, no vertex is
# served and the triangle is not done, so A0's own arbitration gives every
# queued write its bank. The ready flag itself, its recheck and its hold keep
# the register's value.
#
# The cells come from the dense spare group in the gather channel and the
# group nearest the ready flag's inverter. The signals are found through
# registers and macro pins, whose names survive synthesis: the ready flag and
# its neighbours in the gather, the queue occupancy counts and the banks'
# write enables.
set group [dense_spare_group $block 5]
global_route -start_incremental

# WRITE LOSS AND WAIT REGISTERS
# The queue's head is valid while its occupancy count is not zero, which
# synthesis built as one AND4 of the count's inverted outputs.
for {set bank 0} {$bank < 4} {incr bank} {
  set counts {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend counts [register_output $block "u_vertex_write.occupancy\[[expr {4 * $bank + $bit}]\]" QN]
  }
  set queue_empty [common_load_output $counts AND4*]
  set write [macro_pin_net $block "g_bank\[$bank\].u_bank.u_macro" we_in]

  set write_lost [spare_net $block b0_write_lost_$bank]
  spare_gate group AOI21x1 [list A1 $queue_empty A2 $queue_empty B $write] $write_lost
  set once_n [spare_flop group $write_lost]
  set once [spare_net $block b0_waited_once_$bank]
  spare_gate group INVx1 [list A $once_n] $once
  set twice_n($bank) [spare_net $block b0_lost_twice_n_$bank]
  spare_gate group NAND2x1 [list A $once B $write_lost] $twice_n($bank)
}
set twice_low [spare_net $block b0_lost_twice_01]
spare_gate group NAND2x1 [list A $twice_n(0) B $twice_n(1)] $twice_low
set twice_high [spare_net $block b0_lost_twice_23]
spare_gate group NAND2x1 [list A $twice_n(2) B $twice_n(3)] $twice_high
set forced_next_n [spare_net $block b0_write_forced_next_n]
spare_gate group NOR2x1 [list A $twice_low B $twice_high] $forced_next_n

# READY FLAG
# The flag's QN output reaches the gather through one inverter. A spare NOR2
# of QN and write_forced, from the group nearest that inverter, now drives
# every load of the inverter but two: the recheck, which reads the valid and
# held flags as well, and the flag's own next state, which keep the
# register's value. The path through the flag to the write enables and on to
# vtx_ready had only 19 ps of setup slack in A0, so the NOR2 takes the
# inverter's place rather than adding a stage.
set ready_n [register_output $block "u_gather.c_ready" QN]
set ready_buffer [single_inverter_load $ready_n]
set ready [[output_of $ready_buffer] getNet]
set near [spare_group_near $block $ready_buffer]
set forced [spare_flop near $forced_next_n]
set ready_now [spare_net $block b0_ready_now]
spare_gate near NOR2x1 [list A $ready_n B $forced] $ready_now

# The inverter that buffers the flag for the bank requests lies on that
# path, so a second NOR2 drives it alone, from a copy of write_forced.
set forced_copy [spare_flop near $forced_next_n]
set ready_now_requests [spare_net $block b0_ready_now_requests]
spare_gate near NOR2x1 [list A $ready_n B $forced_copy] $ready_now_requests

set recheck [common_load_inst [list $ready [register_output $block "u_gather.held" QN] \
  [register_output $block "u_gather.c_valid" QN]] *]
set next_state [register_input_gate $block "u_gather.c_ready" D]
set request_buffers [loads_of $ready INV*]
foreach load [loads_of $ready *] {
  if {$load in $request_buffers} {
    move_pins_on $load $ready $ready_now_requests
  } elseif {$load ne $recheck && $load ne $next_state && [scan_inputs_on $load $ready] == 0} {
    move_pins_on $load $ready $ready_now
  }
}

# Behind those inverters, the next state and any scan input keep the flag's
# inverse, which the register's QN gives: a chain that runs through the flag
# must shift the register's own value.
foreach buffer $request_buffers {
  set inverse [[output_of $buffer] getNet]
  move_pins_on $next_state $inverse $ready_n
  foreach load [loads_of $inverse *] {
    if {[scan_inputs_on $load $inverse]} {
      move_input $load SI $ready_n
    }
  }
}

report_spares $group
report_spares $near
puts "eco: [llength $::eco_nets] nets changed"

# ROUTING
# The changed nets are routed again on M2 to M6, as in A0, with no cell
# added, moved or resized.
global_route -end_incremental -congestion_report_file $dir/5_1_congestion.rpt
destroy_changed_wires
detailed_route -output_drc $dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_signal_m1 $block
set antennas [check_antennas -report_file $dir/5_2_antenna.rpt]
if {$antennas} {
  error "eco: $antennas antenna violations"
}

estimate_parasitics -global_routing
read_constraints_with_tree
report_stage_timing 5_3_eco slow
report_stage_timing 5_3_eco fast
report_gather_loop
write_stage 5_3_fill
