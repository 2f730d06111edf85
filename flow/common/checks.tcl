# A get_* query in the SDC that matches nothing only warns in the timer.
# The queries are wrapped while the file is read, and every empty one without
# -quiet is counted, so that a constraint on a renamed object stops the flow.
proc read_constraints {sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_queries {}
  foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [format {
      set found [uplevel 1 [list ::plain_%1$s {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched_queries "%1$s $args"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query ""
    rename ::plain_$query ::$query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched_queries]} {
    foreach query $::unmatched_queries {
      puts "constraints: no match for $query"
    }
    error "constraints: [llength $::unmatched_queries] queries in $sdc_file match nothing"
  }
}

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "constraints: check_setup found unconstrained or unclocked points"
  }
}

# Macros must be fixed, inside the core, on the site and row grid and apart
# from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [$core yMin]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - $origin_x) % $site_width || ([$box yMin] - $origin_y) % $row_height} {
      lappend faults "$name is off the placement grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "macros: $fault"
  }
  if {[llength $faults]} {
    error "macros: [llength $faults] faults"
  }
}

# Every supply pin must be on its net, and each net's grid must be in one
# piece that reaches every connected pin (only the grid itself before the
# cells are placed).
proc check_supplies {nets {stage placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        if {$open < 10} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on [join $nets { or }]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are unconnected"
  }
  foreach net $nets {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}
