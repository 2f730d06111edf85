foreach library {checks report scan spares} {
  source [file dirname [info script]]/../common/$library.tcl
}

set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The slow corner is the sign-off corner for setup, the fast one for hold.
# Both carry every flavor that synthesis may map to, and the slice's own
# view of each corner.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach flavor {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$version.lib.gz
    read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_FF_nldm_$version.lib.gz
  }
  read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_FF_nldm_220123.lib
}
read_liberty -corner slow $::env(SLICE_LIB_SLOW)
read_liberty -corner fast $::env(SLICE_LIB_FAST)

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $::env(SLICE_LEF)
  read_verilog $::env(NETLIST)
  link_design gcu_top
}

# PARASITICS
# The spine's long nets run on M4 to M7 and the clock on M5 and up, so
# estimates price signal wires by M4 and M5 and clock wires by M5, not by the
# platform's mean over all layers, which buffers them twice as densely.
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5

# CONSTRAINTS
# Uncertainty and the 5% derates come from the SDC itself. Behind a built
# tree the port delays refer to the register nearest the mean clock arrival,
# which is only found once the wires have parasitics, so a stage after the
# tree sets ::constraints_later and reads the constraints itself.
if {![info exists ::constraints_later]} {
  read_constraints $::env(SDC_FILE)
}

# LAYERS
# The top routes signals on M2 to M7, over the slices too. M1 carries only
# cell pins and supply rails in revision A0, as in the slice. The ranges need
# tracks, so a new floorplan applies them after making its tracks.
set signal_layers M2-M7
set clock_layers M4-M7
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# CELLS
# As in the slice: no tiny or 1.5x cells, no scan flops or clock gates other
# than those the flow places itself, and no DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
