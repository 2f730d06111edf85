# Procs of the metal-only ECOs. They connect spare cells to nets found by
# query and keep a list of every net whose pins changed, for rerouting.
set ::eco_nets {}
set ::eco_used {}

# Instance names as the netlist writes them, without the escapes of the
# database.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  foreach candidate [$block getInsts] {
    if {[plain_name $candidate] eq $name} {
      return $candidate
    }
  }
  error "eco: no instance $name"
}

# A register of the RTL: synthesis appends the kind of flop after a dollar.
proc register_output {block register pin} {
  set found {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $register"
  }
  set net [[lindex $found 0] findITerm $pin]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} {
    error "eco: $register has no net on $pin"
  }
  $net getNet
}

proc macro_pin_net {block name pin} {
  set net [[[find_instance $block $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [plain_name $inst] has no output"
}

# The one cell of the given kind that reads every net of the list.
proc common_load_output {nets pattern} {
  set counts [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match $pattern [[$inst getMaster] getName]]} {
        continue
      }
      dict incr counts [$inst getName]
    }
  }
  set found [dict keys [dict filter $counts value [llength $nets]]]
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells of kind $pattern read all of [lmap net $nets { $net getName }]"
  }
  [output_of [[ord::get_db_block] findInst [lindex $found 0]]] getNet
}

# The loads of a net apart from scan inputs, which must be exactly one
# inverter.
proc single_inverter_load {net} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    $iterm getInst
  }]
  if {[llength $loads] != 1 || ![string match INV* [[[lindex $loads 0] getMaster] getName]]} {
    error "eco: [$net getName] feeds [llength $loads] cells, one inverter expected"
  }
  lindex $loads 0
}

proc touch {net} {
  if {[lsearch -exact $::eco_nets $net] < 0} {
    lappend ::eco_nets $net
  }
}

proc move_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old

    # The spares' tie nets are kept from repair, and stay so.
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  touch $net
}

proc spare_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  touch $net
  return $net
}

# SPARE GROUPS
# The group with at least the given number of spare flops, as a dict of free
# cells by kind, nearest its middle first.
proc dense_spare_group {block flops} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  set best ""
  dict for {group cells} $groups {
    set count [llength [lsearch -all -inline -glob [lmap inst $cells { [$inst getMaster] getName }] SDF*]]
    if {$count >= $flops && ($best eq "" || $count > [lindex $best 1])} {
      set best [list $group $count]
    }
  }
  if {$best eq ""} {
    error "eco: no spare group with $flops flops"
  }
  set free [dict create]
  foreach inst [dict get $groups [lindex $best 0]] {
    set kind [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    if {$kind ne "TIELOx1"} {
      dict lappend free $kind $inst
    }
  }
  puts "eco: spare group [lindex $best 0] with [lindex $best 1] flops"
  return [list [lindex $best 0] $free]
}

# The group nearest to a cell, as dense_spare_group gives it.
proc spare_group_near {block inst} {
  set groups [dict create]
  foreach cell [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$cell getName] -> group] && [lsearch -exact $::eco_used $cell] < 0} {
      dict lappend groups $group $cell
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {group cells} $groups {
    set boxes [lmap cell $cells { $cell getBBox }]
    set gx [expr {[tcl::mathop::+ {*}[lmap b $boxes { expr {([$b xMin] + [$b xMax]) / 2} }]] / [llength $boxes]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap b $boxes { expr {([$b yMin] + [$b yMax]) / 2} }]] / [llength $boxes]}]
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  set free [dict create]
  foreach cell [dict get $groups [lindex $best 0]] {
    set kind [regsub {_ASAP7_75t_\w+$} [[$cell getMaster] getName] {}]
    if {$kind ne "TIELOx1"} {
      dict lappend free $kind $cell
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "eco: spare group %s, %.1f um from %s" [lindex $best 0] [expr {[lindex $best 1] / double($dbu)}] [plain_name $inst]]
  return [list [lindex $best 0] $free]
}

proc take_spare {group_var kind} {
  upvar $group_var group
  lassign $group name free
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    error "eco: group $name has no free $kind left"
  }
  set cells [dict get $free $kind]
  dict set free $kind [lrange $cells 1 end]
  set group [list $name $free]
  set inst [lindex $cells 0]
  lappend ::eco_used $inst

  # Spare gates are kept from repair until they are taken.
  $inst setDoNotTouch 0
  return $inst
}

# A spare gate: its listed inputs leave the tie net, and its output drives
# the given net.
proc spare_gate {group_var kind pins output} {
  upvar $group_var group
  set inst [take_spare group $kind]
  foreach {pin net} $pins {
    move_input $inst $pin $net
  }
  set out [output_of $inst]
  if {[$out getNet] ne "NULL"} {
    error "eco: spare [plain_name $inst] drives [[$out getNet] getName] already"
  }
  $out connect $output
  touch $output
  return $inst
}

# A spare flop keeps its clock leaf, scan input and scan enable, and its QN
# net, which the scan chain reads: the new loads join that net.
proc spare_flop {group_var data} {
  upvar $group_var group
  set inst [take_spare group SDFHx1]
  move_input $inst D $data
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "eco: spare flop [plain_name $inst] has no QN net"
  }
  touch $output
  return $output
}

proc report_spares {group} {
  lassign $group name free
  set left [dict create]
  dict for {kind cells} $free {
    dict set left $kind [llength $cells]
  }
  set used [dict create]
  foreach inst $::eco_used {
    if {[string match ${name}_* [$inst getName]]} {
      dict incr used [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    }
  }
  puts "eco: used from $name: [join [lmap {kind count} $used { format "%s %d" $kind $count }] {, }]"
  puts "eco: left in $name: [join [lmap {kind count} $left { format "%s %d" $kind $count }] {, }]"
}

# ROUTING
proc destroy_changed_wires {} {
  foreach net $::eco_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# A0 and B0 keep M1 for cell pins and rails alone.
proc check_signal_m1 {block} {
  set low_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
        incr low_wires
        break
      }
    }
  }
  if {$low_wires} {
    error "eco: $low_wires signal nets have wire on M1"
  }
  puts "eco: no signal wire on M1"
}

# The one cell of the given kind that reads every net of the list.
proc common_load_inst {nets pattern} {
  set counts [dict create]
  foreach net $nets {
    foreach name [lsort -unique [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match $pattern [[[$iterm getInst] getMaster] getName]]} continue
      [$iterm getInst] getName
    }]] {
      dict incr counts $name
    }
  }
  set found [dict keys [dict filter $counts value [llength $nets]]]
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells read all of [lmap net $nets { $net getName }]"
  }
  [ord::get_db_block] findInst [lindex $found 0]
}

proc loads_of {net pattern} {
  lsort -unique [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match $pattern [[[$iterm getInst] getMaster] getName]]} continue
    $iterm getInst
  }]
}

# Moves every input of the cell that is on one net to another, and returns
# how many it moved.
proc move_pins_on {inst from to} {
  set moved 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $from} {
      move_input $inst [[$iterm getMTerm] getName] $to
      incr moved
    }
  }
  puts "eco: [plain_name $inst]: $moved inputs moved from [$from getName] to [$to getName]"
  return $moved
}

# The gate that computes a register's next state, seen through inverters
# and buffers.
proc register_input_gate {block register pin} {
  set found {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $register"
  }
  set net [[[lindex $found 0] findITerm $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: $register/$pin has no driver"
    }
    if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[lindex [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
  }
}

proc scan_inputs_on {inst net} {
  set iterm [$inst findITerm SI]
  expr {$iterm ne "NULL" && [$iterm getNet] eq $net}
}

proc register_cell {block register} {
  set found {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $register"
  }
  lindex $found 0
}

# The output of the one inverter that reads a net.
proc inverter_output {net} {
  set inverters [loads_of $net INV*]
  if {[llength $inverters] != 1} {
    error "eco: [$net getName] feeds [llength $inverters] inverters, one expected"
  }
  [output_of [lindex $inverters 0]] getNet
}

proc group_centre {group} {
  set cells [concat {*}[dict values [lindex $group 1]]]
  if {![llength $cells]} {
    error "eco: spare group [lindex $group 0] has no free cell"
  }
  set xs [lmap cell $cells { expr {([[$cell getBBox] xMin] + [[$cell getBBox] xMax]) / 2} }]
  set ys [lmap cell $cells { expr {([[$cell getBBox] yMin] + [[$cell getBBox] yMax]) / 2} }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The net that carries the same value as the given one, through buffers and
# pairs of inverters, with a pin nearest to the point. A long net from a
# register often has a buffered copy beside its far loads, which is the
# cheaper place to tap.
proc nearest_copy {net x y} {
  set best ""
  set queue [list $net 0]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue current inverted]
    if {[lsearch -exact $visited $current] >= 0} {
      continue
    }
    lappend visited $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {!$inverted} {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $current $distance]
        }
      }
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master] || [[output_of $inst] getNet] eq "NULL"} {
        continue
      }
      lappend queue [[output_of $inst] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "eco: %s taken for %s, a pin %.1f um from the group" [[lindex $best 0] getName] [$net getName] [expr {[lindex $best 1] / double($dbu)}]]
  lindex $best 0
}
