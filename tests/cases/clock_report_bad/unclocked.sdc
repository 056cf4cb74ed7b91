# fault: both clocks defined on a port that reaches no register clock pin
create_clock -name clk -period 12.5 [get_ports smp_valid]
create_clock -name axi_clk -period 25.0 [get_ports s_axi_awvalid]
