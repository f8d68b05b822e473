# Shift clocks of the cut clock tree case

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
foreach group {0 1 2 3} {
    set rise [expr {2500 * $group}]
    create_clock -name shift_clk$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports shift_clk$group]
}
set_case_analysis 1 [get_ports scan_mode]
