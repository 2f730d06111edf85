proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

proc is_register_master {master_name} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name
}

# The kit's scan flop has no Q, only QN, like the flop it replaces, so the
# function is kept and every chain inverts at each stage. Flops with an
# asynchronous set or reset (the reset synchronizers) have no scan twin and
# stay out of the chains.
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan: port $scan_enable_port has no net"
  }

  set swapped 0
  set asynchronous 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_register_master $master_name] || [string match SDF* $master_name]} {
      continue
    }
    if {[regexp {^(DFFASR|ASYNC_DFF)} $master_name]} {
      incr asynchronous
      continue
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr swapped
  }

  if {[llength $refused]} {
    error "scan: [llength $refused] registers have no scan twin, first [lindex $refused 0]"
  }
  puts "scan: $swapped flops swapped for scan flops, $asynchronous with asynchronous controls left out"
  return $swapped
}

proc net_of_port {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. Move the port onto the chain's last QN
# net and remove the tie-off logic that drove it once nothing else reads it.
proc move_port_to_net {block port_name net} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
      }
      lappend flops $inst
    }
  }
  return $flops
}

# Flops are cut into equal vertical strips, one chain each from west to east,
# and each strip is walked in bands from the bottom edge upwards, alternating
# direction in each band.
proc order_by_location {flops chains {band_um 5.0}} {
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
  if {[llength $flops] < $chains} {
    error "scan: [llength $flops] flops for $chains chains"
  }
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]

  set ordered {}
  set total [llength $placed]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip {}
    foreach flop [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      lappend strip [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set strip [lsort -integer -index 1 [lsort -integer -index 2 $strip]]
    lappend ordered [lmap flop $strip { lindex $flop 0 }]
  }
  return $ordered
}

# Joins the flops in order from the given net and returns the last QN net.
proc stitch_flops {net flops} {
  set block [ord::get_db_block]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $block $inst QN]
  }
  return $net
}

# RESTITCH BY CLOCK LEAF
# Chains stitched by place before the tree join flops on different leaves,
# whose clock paths part high up, so most links need a hold cell at the
# fast corner. Once the tree is built, each chain segment is walked again one
# leaf at a time: neighbours then share their clock path to the leaf, and
# only the links between leaves can miss hold.

# The flop or pin that feeds a net, seen through buffers and inverters.
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list [expr {[llength [$net getBTerms]] ? "port" : "none"}] $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV)} $master]} {
      return [list pin $net]
    }
    set input [[lindex [lmap input [$inst getITerms] { if {![$input isInputSignal]} continue; set input }] 0] getNet]
    if {$input ne "NULL" && [llength [$input getBTerms]]} {
      return [list port $net]
    }
    set net $input
  }
  return [list none NULL]
}

# The flops from a chain's last top-level stretch, in chain order, and the
# net that feeds the first of them.
proc scan_segment {block last_net} {
  set flops {}
  lassign [scan_source $last_net] kind found
  while {$kind eq "flop"} {
    set flops [linsert $flops 0 $found]
    lassign [scan_source [[$found findITerm SI] getNet]] kind found
  }
  if {$kind ni {port pin} || ![llength $flops]} {
    error "scan: the chain that ends on [$last_net getName] has no scan flop or no source"
  }
  list $found $flops
}

proc clock_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# Leaves are visited nearest first from the segment's start, and the flops
# of a leaf nearest first from the last one taken.
proc order_by_leaf {flops x y} {
  set leaves [dict create]
  foreach inst $flops {
    set box [$inst getBBox]
    dict lappend leaves [clock_leaf $inst] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set ordered {}
  while {[dict size $leaves]} {
    set best {}
    dict for {leaf members} $leaves {
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
    set members [dict get $leaves [lindex $best 1]]
    dict unset leaves [lindex $best 1]
    while {[llength $members]} {
      set nearest 0
      set shortest {}
      set index 0
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$shortest eq "" || $distance < $shortest} {
          set shortest $distance
          set nearest $index
        }
        incr index
      }
      lassign [lindex $members $nearest] inst x y
      lappend ordered $inst
      set members [lreplace $members $nearest $nearest]
    }
  }
  return $ordered
}

# Buffers and inverters left driving nothing once the scan inputs are moved.
proc remove_dangling_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
      }
      set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Restitches the top-level stretch that ends at a scan output and returns
# the number of leaves it crosses.
proc restitch_by_leaf {block port_name} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set last_net $port_net
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
      set input [lindex [lmap i [$port_buffer getITerms] { if {![$i isInputSignal]} continue; set i }] 0]
      set last_net [$input getNet]
    }
  }
  lassign [scan_segment $block $last_net] start flops

  # The walk starts where the segment's source lies.
  set anchor ""
  foreach iterm [$start getITerms] {
    if {[$iterm isOutputSignal]} {
      set anchor [$iterm getBBox]
    }
  }
  if {$anchor eq ""} {
    set anchor [[lindex $flops 0] getBBox]
  }
  set x [expr {([$anchor xMin] + [$anchor xMax]) / 2}]
  set y [expr {([$anchor yMin] + [$anchor yMax]) / 2}]

  set ordered [order_by_leaf $flops $x $y]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set last [stitch_flops $start $ordered]
  if {$port_buffer ne ""} {
    $input disconnect
    $input connect $last
  } else {
    $bterm disconnect
    $bterm connect $last
  }
  set leaves [llength [lsort -unique [lmap inst $ordered { clock_leaf $inst }]]]
  puts "scan: $port_name restitched through [llength $ordered] flops on $leaves leaves"
  return $leaves
}
