# The port budgets count from the mean clock arrival at the registers, and
# the constraints pick the register nearest that mean when they are read.
# Once the tree is built they are read again whenever the wires change, so
# that the pick follows the parasitics of the stage.
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The gather loop runs from the gather's registers to the banks' address,
# enable and write pins and back into the pending mask (c_mask). It keeps
# 150 ps of setup slack at the slow corner for B0's arbitration change.
# A speed grade built with B0's terms ends the loop at every register of
# the gather (GATHER_ENDS = registers), keeps its own reserve for later
# metal changes, and names the count of endpoints that it expects.
set gather_reserve 150.0
if {[info exists ::env(GATHER_RESERVE)]} {
  set gather_reserve $::env(GATHER_RESERVE)
}

proc gather_loop_points {} {
  set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
  set gather_registers [lsearch -all -inline -glob $registers u_gather.*]
  set pending_mask [lsearch -all -inline -glob $registers u_gather.c_mask*]
  if {![llength $gather_registers] || ![llength $pending_mask]} {
    error "timing: no gather registers or pending mask found"
  }
  set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_128x64" *] \
    -filter "name =~ addr_in* || name == ce_in || name == we_in"]
  if {[info exists ::env(GATHER_ENDS)] && $::env(GATHER_ENDS) eq "registers"} {
    set pending_mask $gather_registers
    lappend bank_pins {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" u_gather.*] -filter "name == ENA"]
  }
  set ends [concat $bank_pins [get_pins -of_objects [get_cells $pending_mask] -filter "name == D"]]
  if {[info exists ::env(GATHER_ENDPOINTS)] && [llength $ends] != $::env(GATHER_ENDPOINTS)} {
    error "timing: the gather loop ends at [llength $ends] pins, not $::env(GATHER_ENDPOINTS)"
  }
  list [get_cells $gather_registers] $ends
}

proc report_gather_loop {} {
  lassign [gather_loop_points] from to
  puts "gather_loop: [llength $from] start registers, [llength $to] endpoints"
  report_path_group gather_loop slow $from $to
}

# Repair sees the reserve only as slack above zero, so while it works the
# loop is held to the period less the reserve. This bound is the flow's
# own and stays out of the constraints, which sign-off reads.
proc reserve_gather_loop {} {
  lassign [gather_loop_points] from to
  set period [get_property [get_clocks core_clk] period]
  set_max_delay [expr {$period - $::gather_reserve}] -from $from -to $to
}

proc release_gather_loop {} {
  lassign [gather_loop_points] from to
  unset_path_exceptions -from $from -to $to
}
