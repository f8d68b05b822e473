# Global placement stage

source flow/lib/setup.tcl
load_stage $pnr_dir/3_pdn.odb

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Report timing with placed wires
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/4_gplace_setup.rpt

save_stage 4_gplace
