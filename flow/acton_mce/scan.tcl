# ACTON-MCE scan settings

# Groups and chains
set scan_shift_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set scan_chains_per_group 8
set scan_length_tolerance 0.05

# Functional clocks taken through each group's multiplexer
set scan_functional_clocks {clk hclk}

# Test ports
set scan_mode_port scan_mode
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# First stages of acton_sync, which never end a chain
set scan_sync_first_stages {*_sync.stage*}

# Inserted cells
set scan_clock_mux_cell AO22x2_ASAP7_75t_R
set scan_inverter_cell INVx2_ASAP7_75t_R
set scan_buffer_cell BUFx4_ASAP7_75t_R
set scan_output_buffer_cell BUFx2_ASAP7_75t_R

# Fan-out of the scan enable tree, leaves first
set scan_enable_fanout 24
