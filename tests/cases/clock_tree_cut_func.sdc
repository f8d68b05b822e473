# Functional clocks of the cut clock tree case

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_case_analysis 0 [get_ports scan_mode]
