# The lead of the vertex input registers on a trial global route, priced by
# the kit's extraction rules, after which the trial is taken back and the
# clock stage's own wire pricing restored.
proc stream_register_lead {} {
  global platform
  begin_trial
  set_extraction_rules_file $platform/rcx_patterns.rules
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route
  estimate_parasitics -global_routing
  set lead [estimated_stream_register_lead]
  end_trial -undo
  source $platform/setRC.tcl
  set_wire_rc -signal -layers {M4 M5}
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return $lead
}
