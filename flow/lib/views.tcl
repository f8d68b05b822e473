# Hand-off views

# Load the final layout at one corner
# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view took the slow clock-to-output delays.
set view_corner $::env(VIEW_CORNER)
set stage_corners [list $view_corner]
set stage_modes [list func $::env(VIEW_SDC)]
set clock_tree_built 1
source flow/lib/setup.tcl
load_stage $pnr_dir/10_final.odb

# Time the extracted layout
read_spef $pnr_dir/10_final.spef
read_modes
report_scenes views_$view_corner

# Write the timing view of the block in func
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -scene func_$view_corner -library_name ${design}_$view_corner \
  -cell_name $design $view_dir/${design}_$view_corner.lib

# Write the abstract once, with the slow session
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
