# Hand-off constraints that still lean on the sign-off procedures

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Count the link budget from the mean clock arrival, with the procedures absent
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports -filter "direction == input" lnk_*]
