# Case for the flat timing check: port budgets counted from the clock's source
# instead of at_mean_arrival. The check must refuse these constraints before it
# loads anything, since it could not take their reference over the top's own
# registers.
create_clock -name core_clk -period 943 [get_ports clk]
set_input_delay -clock core_clk -max 470 [get_ports vtx_valid]
set_input_delay -clock core_clk -min 0 [get_ports vtx_valid]
