# ARGUMENTS
set split [lsearch -exact $argv --]
lassign [lrange $argv 0 [expr {$split - 1}]] top netlist sdc out block_lib
set sources [lrange $argv [expr {$split + 1}] end]
file mkdir $out

set_thread_count 4

# LIBRARIES
# The slow corner in three flavours. The first file sets the units (ps, fF); macros come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram7_64x256.lib
if {$block_lib ne ""} {
  lappend libraries $block_lib
}
read_liberty $libraries

# CELLS
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the layout swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# REGISTERS
# Registers keep their names and their polarity, and constant or equal ones stay, so that
# the sign-off comparison with the RTL pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The top sees the slice as a black box, timed by its view where one is given.
if {$top eq "gcu_top"} {
  set_reset_inputs {rst_n axi_rst_n}
  read_rtl -top $top -blackbox gcu_slice $sources
} else {
  set_reset_inputs rst_n
  read_rtl -top $top $sources
}
read_sdc -read_dir /opt/signoff $sdc

# MARGINS
# Layout loses time that synthesis cannot see, so paths are built for 10% late derate against the 5% signed off.
set_timing_derate -late 1.10 -cell_delay

# Revision B0 adds two flops and twelve gates inside the gather loop, so its ends keep 150 ps free.
# The speed grade carries B0's terms, so its loop ends at every gather register (GATHER_ENDS) and
# keeps only the margin for its own later metal changes (GATHER_MARGIN). Its count holds the loop's
# clock gate twice, as the wrapper and the cell inside it.
set gather_registers u_gather.c_mask*
set gather_margin 150
set gather_count 39
if {[info exists ::env(GATHER_ENDS)] && $::env(GATHER_ENDS) eq "registers"} {
  set gather_registers u_gather.*
  set gather_margin $::env(GATHER_MARGIN)
  set gather_count $::env(GATHER_SYNTH_ENDPOINTS)
}
if {$top eq "gcu_slice"} {
  set gather_ends [concat \
    [get_pins {g_bank[*].u_bank.u_macro/addr_in* g_bank[*].u_bank.u_macro/ce_in g_bank[*].u_bank.u_macro/we_in}] \
    [get_cells $gather_registers]]
  if {[llength $gather_ends] != $gather_count} {
    error "the gather loop's ends are [llength $gather_ends] pins and registers, not $gather_count"
  }
  set_path_margin $gather_margin -to $gather_ends
}

# The clock gate wrappers must survive where the enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -effort high -stages $out/stages

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_self_check > $out/synth_self_check.txt
if {$top eq "gcu_slice"} {
  report_checks -to [concat \
    [get_pins {g_bank[*].u_bank.u_macro/addr_in* g_bank[*].u_bank.u_macro/ce_in g_bank[*].u_bank.u_macro/we_in}] \
    [get_cells $gather_registers]] -path_count 5 -as_given > $out/synth_gather.txt
}
write_register_record -flat $out/synth_registers.tsv
set listing [open $out/libraries.txt w]
puts $listing [join $libraries \n]
close $listing
write_netlist -flat $netlist
