set ::clock_tree_built 1
set ::constraints_later 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco.tcl

set block [ord::get_db_block]
set dir $::env(RESULTS_DIR)

# REVISION B0: CLAMPED STATUS
# STATUS bit 3 is set by every record that leaves clamped and cleared by a
# write of one to it. The clear is decoded from the write response flag and
# the held write, and the core takes its rising edge through a second flop.
# Both flops and every gate come from the dense group beside the registers.
# The signals are found through registers, whose names survive synthesis,
# and through the decodes of the write and read words that A0 already has.
set group [dense_spare_group $block 3]
lassign [group_centre $group] centre_x centre_y
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# CLEARING WRITE
# Word 3 is the AND of three decodes: bits 1 and 0 with bits 9 and 8 clear,
# bits 7 to 4 clear and bits 3 and 2 clear. They are taken from A0's own
# decodes of the write word. Synthesis maps those gates in more than one
# way, since it reads the slice's timing view, so each decode is looked for
# in either form, and a term that A0 has not built is made from spares. The
# group's NOR2s are all taken by the logic below, so the bits 3 and 2 term
# is an AOI22 with its inputs paired.
proc word_bit {block bit} {
  register_output $block "u_regs.write_word_q\[$bit\]" QN
}
proc word_bit_high {block bit} {
  inverter_output [word_bit $block $bit]
}
if {[catch {common_load_output [list [word_bit $block 8] [word_bit $block 9]] AND2*} high_clear]} {
  set high_clear [common_load_output [list [word_bit_high $block 8] [word_bit_high $block 9]] NOR2*]
}
set low_set [common_load_output [list [word_bit_high $block 0] [word_bit_high $block 1] $high_clear] AND3*]
if {[catch {common_load_output [lmap bit {4 5 6 7} { word_bit $block $bit }] AND4*} upper_clear]} {
  set upper_set [common_load_output [lmap bit {4 5 6 7} { word_bit_high $block $bit }] OR4*]
  set upper_clear [spare_net $block b0_word_upper_clear]
  spare_gate group INVx1 [list A $upper_set] $upper_clear
  puts "eco: bits 7 to 4 decoded by a spare inverter from [$upper_set getName]"
}
set middle_bits [list [word_bit_high $block 2] [word_bit_high $block 3]]
if {[catch {common_load_output $middle_bits NOR2*} middle_clear]} {
  set middle_clear [spare_net $block b0_word_middle_clear]
  lassign $middle_bits bit_2 bit_3
  spare_gate group AOI22x1 [list A1 $bit_2 A2 $bit_2 B1 $bit_3 B2 $bit_3] $middle_clear
  puts "eco: bits 3 and 2 decoded by a spare AOI22 with its inputs paired"
}

set response [inverter_output [register_output $block u_regs.bvalid_q QN]]
set strobe [inverter_output [register_output $block "u_regs.write_strobe_q\[0\]" QN]]
set data_n [register_output $block "u_regs.write_data_q\[3\]" QN]

set response_strobe_n [spare_net $block b0_response_strobe_n]
spare_gate group NAND2x1 [list A $response B $strobe] $response_strobe_n
set write_one [spare_net $block b0_write_one]
spare_gate group NOR2x1 [list A $data_n B $response_strobe_n] $write_one
set write_one_n [spare_net $block b0_write_one_middle_n]
spare_gate group NAND2x1 [list A $middle_clear B $write_one] $write_one_n
set word_n [spare_net $block b0_word_low_upper_n]
spare_gate group NAND2x1 [list A $low_set B $upper_clear] $word_n
set clear_request [spare_net $block b0_status_clear_request]
spare_gate group NOR2x1 [list A $word_n B $write_one_n] $clear_request

# STICKY BIT
# The sent_clamped counts and the reset are tapped at their buffered copies
# beside the group. A load on the reset register's own output put 18 ps on
# the whole reset tree.
set clamped_next [spare_net $block b0_clamped_seen_next]
set clamped_n [spare_flop group $clamped_next]
set clear_seen_n [spare_flop group $clear_request]

#
# Where the nearest copy is further than 30 um from the group, a spare
# buffer of the group nearest that copy's pin takes the tap, so that the
# source net carries one buffer input and not the long wire to the group.
# On the release 1.1 A0 top, sent_clamped[2] had no copy nearer than
# 121.6 um, and with that wire on its net the CLAMPED counter's carry path
# became the top's worst, at +41.5 ps against A0's +110.6 ps (slow corner,
# flow's extraction).
proc tap_near {block net x y} {
  set copy [nearest_copy $net $x $y]
  set best ""
  foreach iterm [$copy getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [$iterm getInst] $distance]
    }
  }
  if {[lindex $best 1] <= 30 * [$block getDbUnitsPerMicron]} {
    return $copy
  }
  set near [spare_group_near $block [lindex $best 0]]
  set tapped [spare_net $block b0_tap_[$copy getName]]
  set buffer [spare_gate near BUFx2 [list A $copy] $tapped]
  puts "eco: [$copy getName] tapped by spare [plain_name $buffer] beside [plain_name [lindex $best 0]]"
  return $tapped
}

set sent_n {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend sent_n [tap_near $block [register_output $block "u_output.sent_clamped\[$bit\]" QN] $centre_x $centre_y]
}
set in_reset [tap_near $block [register_output $block top_rst_n_q QN] $centre_x $centre_y]

set keep [spare_net $block b0_clamped_keep]
spare_gate group AOI21x1 [list A1 $clear_request A2 $clear_seen_n B $clamped_n] $keep
set sent_01 [spare_net $block b0_sent_clamped_01]
spare_gate group NAND2x1 [list A [lindex $sent_n 0] B [lindex $sent_n 1]] $sent_01
set idle_01 [spare_net $block b0_clamped_idle_01_n]
spare_gate group NOR2x1 [list A $sent_01 B $keep] $idle_01
spare_gate group AOI21x1 [list A1 $idle_01 A2 [lindex $sent_n 2] B $in_reset] $clamped_next

# READ PATH
# The STATUS select is the term that meets reset_done (status bit 1) in the
# logic that drives rdata_q[1]: beside its true value in an AND term, or
# beside its inverted value in an OR term, where the partner is the select
# inverted. Synthesis has built both. Bit 3 of the A0 read value is 0
# whenever that select is high, so an XOR2 adds the new term as an OR would.
set status_n [register_output $block "u_regs_core.status_q\[1\]" QN]
set reset_done ""
catch {set reset_done [inverter_output $status_n]}
set read_gate [register_input_gate $block "u_regs.rdata_q\[1\]" D]
set gates [list $read_gate]
foreach iterm [$read_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend gates [$driver getInst]
      }
    }
  }
}
set select_n ""
foreach gate $gates {
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ($net ne $reset_done && $net ne $status_n)} {
      continue
    }
    if {![regexp {^([A-Z]+)(\d)$} [[$iterm getMTerm] getName] -> term]} {
      continue
    }
    foreach partner [$gate getITerms] {
      set name [[$partner getMTerm] getName]
      if {![string match ${term}? $name] || [$partner getNet] eq $net} {
        continue
      }
      if {$net eq $reset_done} {
        set select_n [inverter_output [$partner getNet]]
      } else {
        set select_n [$partner getNet]
      }
      puts "eco: STATUS read select [[$partner getNet] getName] beside [$net getName] at [plain_name $gate]"
      break
    }
  }
  if {$select_n ne ""} {
    break
  }
}
if {$select_n eq ""} {
  error "eco: no STATUS read select beside reset_done in the logic of rdata_q\[1\]"
}

set read_register [register_cell $block "u_regs.rdata_q\[3\]"]
set read_value [[$read_register findITerm D] getNet]
set clamped_read [spare_net $block b0_clamped_read]
spare_gate group NOR2x1 [list A $select_n B $clamped_n] $clamped_read
set read_bit [spare_net $block b0_read_value_3]
spare_gate group XOR2x1 [list A $read_value B $clamped_read] $read_bit
move_input $read_register D $read_bit

report_spares $group
puts "eco: [llength $::eco_nets] nets changed"

# ROUTING
# The changed nets are routed again on M2 to M7, as in A0, with no cell
# added, moved or resized.
global_route -end_incremental -congestion_report_file $dir/5_1_congestion.rpt
destroy_changed_wires
detailed_route -output_drc $dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_signal_m1 $block
set antennas [check_antennas -report_file $dir/5_2_antenna.rpt]
if {$antennas} {
  error "eco: $antennas antenna violations"
}

# These are global route estimates. On the new paths they read hold up to
# 55 ps away from the final stage's extracted figures, either way.
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)
report_stage_timing 5_3_eco slow
report_stage_timing 5_3_eco fast
set endpoints [get_pins -of_objects [get_nets [list [$clamped_next getName] [$clear_request getName] [$read_bit getName]]] \
  -filter "direction == input && name == D"]
report_checks -corner slow -path_delay max -to $endpoints -group_path_count 3 -format end
report_checks -corner fast -path_delay min -to $endpoints -group_path_count 3 -format end
write_stage 5_3_fill
