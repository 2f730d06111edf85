# fails: register clock pins have no clock arrival
/^create_clock -name core_clk/s/get_ports clk/get_ports rst_n/
