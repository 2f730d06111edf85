foreach library {checks report scan spares} {
  source [file dirname [info script]]/../common/$library.tcl
}

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_128x64 fakeram7_64x256}

# LIBRARIES
# The slow corner is the sign-off corner for setup, the fast one for hold.
# Both carry every flavor that synthesis may map to. A session that writes
# a timing view loads its one corner alone (CORNER), because a view written
# with several corners loaded takes the slow clock-to-output.
set kit_corners {slow SS typical TT fast FF}
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set pvt [dict get $kit_corners $corner]
  foreach flavor {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${pvt}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${pvt}_nldm_220123.lib
  }

  # The SRAMs have a typical view only. It stands in at every corner, with
  # the 10% derate that the constraints put on it.
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design gcu_slice
}

# CONSTRAINTS
# Uncertainty and the 5% and 10% derates come from the SDC itself.
read_constraints $::env(SDC_FILE)

# PARASITICS
source $platform/setRC.tcl

# LAYERS
# Signals route on M2 to M6. M1 carries only cell pins and supply rails in
# revision A0, so that B0 can rewire spares above M1 and leave the base
# layers equal under XOR. The slice's supply pins are on M6. The ranges need
# tracks, so a new floorplan applies them after making its tracks.
set signal_layers M2-M6
set clock_layers M4-M6
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# CELLS
# The xp and x1p5 sizes are kept out to ease congestion, as in the kit's own
# flow. Repair adds no scan flop or clock gate, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
