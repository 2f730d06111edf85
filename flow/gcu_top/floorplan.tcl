source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
check_constraints

proc snap_down {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

# SLICES
# Slice s is found by its master and numbered by the first index in its
# instance name, which is its place in the generate loop of the top.
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gcu_slice"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "slice instance [$inst getName] has no index"
  }
  dict set slices $index $inst
}
set slice_count [dict size $slices]
for {set index 0} {$index < max($slice_count, 6)} {incr index} {
  if {![dict exists $slices $index]} {
    error "slices are numbered [lsort -integer [dict keys $slices]]: slice $index is missing"
  }
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set columns [expr {($slice_count + 1) / 2}]

# DIE
# The spine's height comes from the bounding-box wire-density estimate of
# spine_estimate.py. Slice columns step on a 0.432 um grid, a whole number of
# sites and of M3 and M5 pitches, so that the slices' pins stay on the top's
# tracks, and rounding down keeps every channel within 10 um. The core and
# the slices stop a row short of the north and south edges, so that no rail
# lies half outside the die, and the north row sits on the row grid.
# A speed grade keeps the released outline: its spine ends where the record
# places the north row of slices, and every pin stands where it stood.
set record_lines {}
if {[info exists ::env(OUTLINE_RECORD)]} {
  set record [open $::env(OUTLINE_RECORD)]
  set record_lines [split [read $record] \n]
  close $record
}
set channel 10.0
set row 0.270
set edge $row
set column_pitch [snap_down [expr {$slice_width + $channel}] 0.432]
set first_column [snap_down $channel 0.432]
set die_width [snap_down [expr {$first_column + ($columns - 1) * $column_pitch + $slice_width + $channel}] 0.054]
set spine_bottom [format %.3f [expr {$edge + $slice_height}]]
if {[llength $record_lines]} {
  set north [lsearch -inline -glob $record_lines {macro * gcu_slice * * N}]
  set spine_top [format %.3f [lindex $north 4]]
} else {
  source $::env(SPINE_TCL)
  set spine_top [format %.3f [expr {$edge + ceil(($slice_height + $spine_height) / $row - 1e-6) * $row}]]
}
set die_height [format %.3f [expr {$spine_top + ceil($slice_height / $row - 1e-6) * $row + $edge}]]
puts [format "floorplan: slices %.3f x %.3f um, spine %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height [expr {$spine_top - $spine_bottom}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "0 $edge $die_width [expr {$die_height - $edge}]"
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN FLOPS
swap_scan_flops scan_en

# SLICE PLACEMENT
# Column c holds slice 2c in the north row and 2c+1 in the south row. The
# south row is mirrored so that every pin edge faces the spine.
dict for {index inst} $slices {
  set x [expr {$first_column + ($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location "$x $spine_top" -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location "$x $edge" -orientation MX
  }
  $inst setPlacementStatus FIRM
}
check_macros

# ROWS AND TAPS
# Rows keep two sites clear of a slice's sides and two rows clear of its
# pin edge for the pin access.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.108 \
  -halo_width_y 0.540

# POWER GRID
# Rails on M1 and M2 feed M5 straps, which are close enough for a pair to
# fall in every channel. Pairs of M6 straps every 10.8 um cross the spine
# (the spine estimate counts the tracks that they take) and join M7 straps
# over the whole die, which also join the slices' M6 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
set strap_pitch 5.400
set strap_offset 0.300
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.800 -offset 1.000
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.800 -offset 2.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's rules want 45 nm between V6 cuts, and the grid builder puts
# them 34 nm apart unless told the pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name slices -macro -cells gcu_slice -voltage_domains CORE -halo {0.108 0.540 0.108 0.540}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen
check_supplies {VDD VSS} floorplan

# PINS
# The streams enter the west end of the spine and the records leave its east
# end. Registers, clocks, resets and scan come up the middle channel from the
# south edge. Both clocks stand at the channel's middle, halfway between two
# pairs of M5 straps, so that their wires run straight up it. Side pins go on
# M4 and M6, and the pin placer leaves out the M6 places where the straps
# reach the die's west and east edges.
set middle_west [format %.3f [expr {$first_column + ($columns / 2 - 1) * $column_pitch + $slice_width}]]
set middle_east [format %.3f [expr {$first_column + ($columns / 2) * $column_pitch}]]
set gap [expr {round((($middle_west + $middle_east) / 2 - $strap_offset) / $strap_pitch - 0.5)}]
set middle [expr {0.012 + [snap_down [expr {$strap_offset + ($gap + 0.5) * $strap_pitch}] 0.048]}]
# A pin is placed by its centre, so each clock pin's centre stands half its
# length above the edge, or half of it lies outside the die.
set clock_pin {0.024 0.084}
place_pin -pin_name clk -layer M5 -location "$middle 0.042" -pin_size $clock_pin
place_pin -pin_name axi_clk -layer M5 -location "[expr {$middle + 0.768}] 0.042" -pin_size $clock_pin

if {[llength $record_lines]} {
  # The record's shapes are copied as they stand, since place_pin would
  # round a pin of odd length by a database unit.
  set tech [[ord::get_db] getTech]
  foreach line $record_lines {
    lassign $line kind name direction layer x0 y0 x1 y1
    if {$kind ne "pin" || $direction eq "INOUT" || $name in {clk axi_clk}} {
      continue
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    $bpin setPlacementStatus PLACED
  }
} else {
  set_io_pin_constraint -pin_names [get_ports {vtx_* idx_*}] -region "left:$spine_bottom-$spine_top"
  set_io_pin_constraint -pin_names [get_ports rec_*] -region "right:$spine_bottom-$spine_top"
  set_io_pin_constraint -pin_names [get_ports {axi_* rst_n axi_rst_n scan_*}] -region "bottom:$middle_west-$middle_east"
  place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 1 -min_distance_in_tracks
}

write_stage 2_floorplan
