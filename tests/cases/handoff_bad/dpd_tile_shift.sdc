create_clock -name clk -period 937.5 [get_ports clk]
