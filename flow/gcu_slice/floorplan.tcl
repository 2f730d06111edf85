source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
check_constraints

# CORE SIZE
# The core holds the cells after the scan swap, with 10% more for the clock
# tree, repair and spares (growth of 8 to 24% was seen on this kit from the
# scan netlist to routing), and the five SRAMs, at 52%. The compact
# derivative asks for 68% (CORE_UTILIZATION).
set utilization 0.52
if {[info exists ::env(CORE_UTILIZATION)]} {
  set utilization $::env(CORE_UTILIZATION)
}
set cell_area [standard_cell_area $block]
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin [$db findMaster $twin]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
set core_area [expr {(($cell_area + $scan_area) * 1.10 + $macro_area) / $utilization}]

# The die is exactly twice as wide as it is high. With a margin m round the
# core, the core is (2h + 2m) wide and h high. Macros go on a grid of 2.16 um
# from the die origin, where rows (0.27 um) and M4 tracks (0.048 um, with
# the SRAM pins on them) meet, and m and h are whole steps of it, so that
# the banks end flush with the core's top edge.
set macro_grid 2.16
set margin $macro_grid
set core_height [expr {(-2 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set core_height [expr {ceil($core_height / $macro_grid) * $macro_grid}]

# DROP-IN OUTLINE
# A speed grade replaces the released slice in the same place, so its core
# is the one in the outline record, whatever its own netlist would ask for.
if {[info exists ::env(OUTLINE_RECORD)]} {
  set record [open $::env(OUTLINE_RECORD)]
  foreach line [split [read $record] \n] {
    if {[lindex $line 0] eq "core"} {
      set core_height [expr {[lindex $line 4] - [lindex $line 2]}]
    }
  }
  close $record
}
set core_width [expr {2 * $core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2 (+%.0f for scan), macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $scan_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN FLOPS
swap_scan_flops scan_en

# MACROS
# The banks form a 2x2 block against the top edge, the west pair mirrored so
# that all pin edges face the gather channel. The pending SRAM stands further
# west, mirrored so that its pins face east, with rows on both sides. Row
# pieces beside a macro are kept 14 um wide or more, since narrower ones get
# no tap. The compact core is 1 um short of the released macro row, so its
# west rows narrow to the least that keeps a tapped row (WEST_ROWS).
set halo 2.16
set min_row 14.04
set west_rows 17.28
if {[info exists ::env(WEST_ROWS)]} {
  set west_rows $::env(WEST_ROWS)
}
set pending_channel [expr {$min_row + 2 * $halo}]
set gather_channel 25.0

set banks {}
set pending {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend banks $inst }
    fakeram7_64x256 { lappend pending $inst }
  }
}
if {[llength $banks] != 4 || [llength $pending] != 1} {
  error "floorplan: expected 4 banks and 1 pending SRAM, found [llength $banks] and [llength $pending]"
}
set banks [lmap pair [lsort -dictionary -index 0 [lmap inst $banks { list [$inst getName] $inst }]] { lindex $pair 1 }]

set site_width 0.054
set core_top [expr {$margin + $core_height}]
proc on_sites {x} {
  global margin site_width
  expr {$margin + round(($x - $margin) / $site_width) * $site_width}
}
proc below_on_grid {y} {
  global macro_grid
  expr {floor($y / $macro_grid + 1e-6) * $macro_grid}
}
proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [master_size $pending] pending_width pending_height
set pending_x [on_sites [expr {$margin + $west_rows}]]
place_macro -macro_name [$pending getName] -orientation MY \
  -location [list $pending_x [below_on_grid [expr {$core_top - $pending_height}]]]

lassign [master_size [lindex $banks 0]] bank_width bank_height
set west_x [on_sites [expr {$pending_x + $pending_width + $pending_channel}]]
set east_x [on_sites [expr {$west_x + $bank_width + $gather_channel}]]
# One macro grid step between the stacked banks: abutted, the router's wire
# onto an upper bank's rd_out[0] came 0.048 um from the lower bank's M4
# obstruction, where wide metal needs 0.072.
foreach inst $banks x [list $west_x $west_x $east_x $east_x] orient {MY MY R0 R0} level {1 2 1 2} {
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list $x [below_on_grid [expr {$core_top - $level * $bank_height - ($level - 1) * $macro_grid}]]]
}

set east_rows [expr {$margin + $core_width - $east_x - $bank_width - $halo}]
if {$east_rows < $min_row} {
  error [format "floorplan: %.2f um of rows east of the banks, under %.2f" $east_rows $min_row]
}
check_macros

# PINS
# All pins are on the bottom edge, which faces the spine at the top level.
# Vertex pins lie under the west half with configuration and index pins
# next towards the middle, record pins under the east half, and clock, reset
# and scan in the middle, clk at the centre. Bits run west to east in
# ascending order, evenly spread over each group's stretch on M5 tracks.
set port_groups {
  west   {vtx_* cfg_* idx_*}
  middle {scan_in* rst_n clk scan_en scan_out*}
  east   {sts_* rec_*}
}
set spans {west {0.03 0.47} middle {0.47 0.53} east {0.53 0.97}}
set placed_ports {}
dict for {span patterns} $port_groups {
  set groups [lmap pattern $patterns {
    lsort -dictionary [lmap bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || $name in $placed_ports} continue
      set name
    }]
  }]
  set total [tcl::mathop::+ {*}[lmap group $groups { llength $group }]]
  lassign [dict get $spans $span] from to
  set start [expr {$from * $die_width}]
  set pitch [expr {($to - $from) * $die_width / $total}]
  set index 0
  foreach group $groups {
    foreach name $group {
      set x [expr {$start + ($index + 0.5) * $pitch}]
      set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
      lappend placed_ports $name
      incr index
    }
  }
}
set unplaced [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getName] in $placed_ports} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "floorplan: ports in no pin group: $unplaced"
}

# TAPS
# Rows are cut at the macro halo, which is the keep-out round every macro.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $min_row * $dbu} {
    error [format "floorplan: row %s is %.2f um wide and gets no tap" [$row getName] [expr {[$box dx] / double($dbu)}]]
  }
}

# POWER GRID
# Rails on M1 and M2, M5 straps that also cross the SRAMs and reach their M4
# supply pins, and M6 straps that are the slice's supply pins, joined from
# M7 at the top level.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_supplies {VDD VSS} floorplan

write_stage 2_floorplan
