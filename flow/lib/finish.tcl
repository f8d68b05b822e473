# Final stage

set stage_corners {slow fast}
set stage_modes [list func $::env(SDC) shift $::env(SHIFT_SDC)]
set clock_tree_built 1
source flow/lib/setup.tcl
load_stage $pnr_dir/9_eco.odb

# Check antennas on the routed wires
set antenna_count [check_antennas -report_file $report_dir/10_final_antenna.rpt]
puts "Antenna violations: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas
  detailed_route -output_drc $report_dir/10_final_drc.rpt -verbose 1
}

# Fill the rows and join every new cell to the supplies
filler_placement $filler_cells
check_placement -verbose
global_connect

# Write the layout and its netlist
# They are written ahead of extraction, which drops the router's patches.
save_stage 10_final
write_verilog -remove_cells [concat $tap_master $filler_cells] $pnr_dir/10_final.v

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/10_final.spef
read_spef $pnr_dir/10_final.spef
read_modes
report_scenes 10_final
report_clock_trees 10_final
report_clock_gates 10_final
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $report_dir/10_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $report_dir/10_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_final_drv.rpt
