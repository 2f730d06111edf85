# One set holds two flops and twelve gates. The gather change of revision B0
# needs a wait count at each of the four write queue heads, about eight flops
# and twenty-odd gates, so the dense group in the gather channel has four sets.
set spare_set {
  SDFHx1 SDFHx1
  NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1
  AOI22x1 OAI22x1 AOI21x1 OAI21x1 XOR2x1 BUFx2
}

proc spare_set_area {flavor} {
  set db [ord::get_db]
  set area 0.0
  foreach cell $::spare_set {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavor]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$area / $dbu / $dbu}
}

proc standard_cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  expr {$area / $dbu / $dbu}
}

# Nearest point of the row area to (x, y), all in database units.
proc nearest_row_point {block x y} {
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  lrange $best 1 2
}

# Spare flops are stitched into the scan chains later, so only their data
# input is tied here. Their clock net must have no group gate above it, so
# that a flop taken into use in B0 sees every edge of the logic it joins.
proc add_spare_group {block name x y copies flavor tie_net clock_net enable_net} {
  set db [ord::get_db]
  set cells {}
  for {set copy 0} {$copy < $copies} {incr copy} {
    set index 0
    foreach cell $::spare_set {
      set master [$db findMaster ${cell}_ASAP7_75t_$flavor]
      set inst [odb::dbInst_create $block $master "${name}_[string tolower $cell]_${copy}_$index"]
      incr index
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
    }
  }
  return $cells
}

proc insert_spare_groups {targets dense_target share flavor clock_net enable_net {dense_sets 2}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavor]

  set needed [expr {$share * [standard_cell_area $block]}]
  set set_area [spare_set_area $flavor]
  set groups [concat [list [list $dense_target $dense_sets]] [lmap target $targets { list $target 1 }]]
  set sets [tcl::mathop::+ {*}[lmap group $groups { lindex $group 1 }]]
  if {$sets * $set_area < $needed} {
    error "spares: $sets sets of $set_area um2 fall short of [format %.1f $needed] um2"
  }

  set spares {}
  set number 0
  foreach group $groups {
    lassign $group target copies
    lassign [nearest_row_point $block {*}[lmap value $target { expr {round($value * $dbu)} }]] x y
    set name [format spare_g%02d $number]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    lappend spares $tie {*}[add_spare_group $block $name $x $y $copies $flavor $tie_net $clock_net $enable_net]
    incr number
  }
  puts [format "spares: %d groups, %d sets of %.2f um2, %.1f um2 needed" $number $sets $set_area $needed]
  return $spares
}

# Once legal, spares stay where they are. Gates and tie nets are kept from
# repair, flops are not: a dont_touch flop stops the clock tree builder.
proc lock_spares {spares} {
  foreach inst $spares {
    $inst setPlacementStatus LOCKED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_g*_low [$net getName]]} {
      set_dont_touch [$net getName]
    }
  }
}

# Group centres, taken as the mean of each group's cells, must reach every
# point of the core within the given distance, macros included, but for
# points inside instances of the exempt masters (blocks with spares of their
# own).
proc check_spare_coverage {reach_um {exempt_masters {}} {step_um 1.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set points [lmap {group cells} $centres {
    list [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]] / [llength $cells]}] \
         [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / [llength $cells]}]
  }]
  if {![llength $points]} {
    error "spares: no spare group found"
  }

  set exempt {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $exempt_masters} {
      set box [$inst getBBox]
      lappend exempt [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }

  set core [$block getCoreArea]
  set worst 0.0
  set worst_at {}
  for {set x [expr {[$core xMin] / double($dbu)}]} {$x <= [$core xMax] / double($dbu)} {set x [expr {$x + $step_um}]} {
    for {set y [expr {[$core yMin] / double($dbu)}]} {$y <= [$core yMax] / double($dbu)} {set y [expr {$y + $step_um}]} {
      set covered 0
      foreach box $exempt {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
      set nearest [tcl::mathfunc::min {*}[lmap point $points { expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)} }]]
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $y]
      }
    }
  }
  puts [format "spares: farthest core point %.1f um from a group, at %.1f %.1f" $worst {*}$worst_at]
  if {$worst > $reach_um} {
    error [format "spares: core point %.1f %.1f is %.1f um from the nearest group" {*}$worst_at $worst]
  }
}
