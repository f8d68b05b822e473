# Clock tree stage

set stage_corners {slow fast}
set stage_modes [list func $::env(SDC) shift $::env(SHIFT_SDC)]
source flow/lib/setup.tcl
load_stage $pnr_dir/6_place.odb

# Build the block's trees
source flow/$design/clock.tcl
report_cts -out_file $report_dir/7_cts_tree.rpt

# Count port budgets from the built trees
set clock_tree_built 1
estimate_parasitics -placement
read_modes
report_scenes 7_cts_tree

# Repair setup, then hold in both modes at both corners
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report timing and the trees
estimate_parasitics -placement
read_modes
report_scenes 7_cts
report_clock_trees 7_cts
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $report_dir/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $report_dir/7_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_cts_drv.rpt

save_stage 7_cts
