# Writes the capacity and usage of every gcell on each signal layer, twice:
# as the database's own global route left them, and after a route of no net
# at all, which leaves only what blockages and the layer adjustments take.
# The picture script takes the wires as the difference of the two.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
  error "congestion map: $::env(INPUT_DB) holds no global route grid"
}

# LAYERS
# The stage's settings file names the routing layers of the database.
set settings [open $::env(SETTINGS_FILE)]
foreach line [split [read $settings] "\n"] {
  if {[llength $line] == 3} {
    set range([lindex $line 0]) [lrange $line 1 2]
  }
}
close $settings
if {![info exists range(signal_layers)] || ![info exists range(clock_layers)]} {
  error "congestion map: no signal_layers or clock_layers in $::env(SETTINGS_FILE)"
}
set_routing_layers -signal [join $range(signal_layers) -] -clock [join $range(clock_layers) -]
set lowest [[$tech findLayer [lindex $range(signal_layers) 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $range(signal_layers) 1]] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    lappend layers $layer
  }
}

# Same adjustments as the stage's global route
foreach {range_name share} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $range_name $share
}

proc write_grid {stream grid layers route} {
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach layer $layers {
    foreach {kind getter} {capacity getCapacity usage getUsage} {
      puts $stream "$route $kind [$layer getName] [$layer getDirection]"
      for {set row 0} {$row < $rows} {incr row} {
        set values {}
        for {set column 0} {$column < $columns} {incr column} {
          lappend values [expr {int([$grid $getter $layer $column $row])}]
        }
        puts $stream $values
      }
    }
  }
}

# GRID FILE
set stream [open $::env(GRID_FILE).part w]
set die [$block getDieArea]
puts $stream "database $::env(INPUT_DB)"
puts $stream "adjustments $::env(LAYER_ADJUSTMENTS)"
puts $stream "units [$block getDefUnits]"
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $stream "x [$grid getGridX]"
puts $stream "y [$grid getGridY]"
write_grid $stream $grid $layers route

# Every net has a fanout above zero, so none is routed.
global_route -skip_large_fanout_nets 0 -critical_nets_percentage 0 -allow_congestion
write_grid $stream $grid $layers empty
puts $stream "end"
close $stream
file rename -force $::env(GRID_FILE).part $::env(GRID_FILE)
