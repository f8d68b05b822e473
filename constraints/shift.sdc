# ACTON-MCE scan shift mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Shift clocks, one a group, rising 2.5 ns apart
foreach group {0 1 2 3} {
    set rise [expr {2500 * $group}]
    create_clock -name shift_clk$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports shift_clk$group]
}
set shift_clocks [get_clocks shift_clk*]
set_clock_uncertainty -setup 30 $shift_clocks
set_clock_uncertainty -hold 8 $shift_clocks

# Select the shift clocks at every group multiplexer. The tester sets
# scan_mode only while every clock is stopped.
set_case_analysis 1 [get_ports scan_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs by 10% because their Liberty has a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Time each port against every group's shift clock, because a port
# register may lie in any group. Paths to another group's clock then have a
# quarter period, which the functional budgets fit.
source /opt/signoff/sdc.tcl
set link_inputs [get_ports -filter "direction == input" lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set nic_inputs [get_ports -filter "direction == input" nic_*]
set nic_outputs [get_ports -filter "direction == output" nic_*]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
foreach group {0 1 2 3} {
    set shift_edge [at_mean_arrival shift_clk$group]

    # Link port
    set_input_delay {*}$shift_edge -add_delay -max 400 $link_inputs
    set_input_delay {*}$shift_edge -add_delay -min 0 $link_inputs
    set_output_delay {*}$shift_edge -add_delay -max 400 $link_outputs
    set_output_delay {*}$shift_edge -add_delay -min 0 $link_outputs

    # NIC port
    set_input_delay {*}$shift_edge -add_delay -max 500 $nic_inputs
    set_input_delay {*}$shift_edge -add_delay -min 0 $nic_inputs
    set_output_delay {*}$shift_edge -add_delay -max 500 $nic_outputs
    set_output_delay {*}$shift_edge -add_delay -min 0 $nic_outputs

    # AHB-Lite port
    set_input_delay {*}$shift_edge -add_delay -max 1100 $ahb_inputs
    set_input_delay {*}$shift_edge -add_delay -min 0 $ahb_inputs
    set_output_delay {*}$shift_edge -add_delay -max 1100 $ahb_outputs
    set_output_delay {*}$shift_edge -add_delay -min 0 $ahb_outputs
}

# Scan chains, eight a group: chain 8 * group + n runs from scan_in to
# scan_out of that index, so each chain port takes its own group's clock
foreach group {0 1 2 3} {
    set shift_edge [at_mean_arrival shift_clk$group]
    set first [expr {8 * $group}]
    set chain_inputs {}
    set chain_outputs {}
    for {set chain $first} {$chain < $first + 8} {incr chain} {
        lappend chain_inputs [get_ports "scan_in\[$chain\]"]
        lappend chain_outputs [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay {*}$shift_edge -max 5000 $chain_inputs
    set_input_delay {*}$shift_edge -min 0 $chain_inputs
    set_output_delay {*}$shift_edge -max 5000 $chain_outputs
    set_output_delay {*}$shift_edge -min 0 $chain_outputs
}

# Scan enable, which reaches every group
set scan_enable [get_ports scan_en]
foreach group {0 1 2 3} {
    set shift_edge [at_mean_arrival shift_clk$group]
    set_input_delay {*}$shift_edge -add_delay -max 5000 $scan_enable
    set_input_delay {*}$shift_edge -add_delay -min 0 $scan_enable
}
foreach group {0 1 2 3} {
    set own_clock [get_clocks shift_clk$group]
    set other_clocks [get_clocks -filter "name != shift_clk$group" shift_clk*]

    # Bound scan_en from one group's clock to another's by a shift period
    # instead of a quarter period. The tester changes it only while every
    # shift clock is stopped.
    set_max_delay 10000 -ignore_clock_latency -from $own_clock -through $scan_enable -to $other_clocks
    set_false_path -hold -from $own_clock -through $scan_enable -to $other_clocks
}

# Bound the core reset instead of timing it to a clock, because it is
# asserted asynchronously at the pin and enters through a synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
