foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gcu_top

# Nets carry no parasitics, so switching counts pin loads alone.
create_clock -name core_clk -period 943 [get_ports clk]
create_clock -name axi_clk -period 1886 [get_ports axi_clk]
set_input_transition 20 [all_inputs]

# Both runs dump every net of the block, so the second file replaces the
# first one's activity on every pin.
foreach run {idle workload} {
  set report $::env(POWER_DIR)/$run.rpt
  read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(POWER_DIR)/$run/run.vcd
  report_activity_annotation > $report
  report_power -digits 6 >> $report
}
