# Scan stages

source flow/lib/setup.tcl
set step $::env(SCAN_STEP)
set stages {swap {1_floorplan 2_scan_swap} stitch {4_gplace 5_scan_stitch}}
lassign [dict get $stages $step] input output
load_stage $pnr_dir/$input.odb

# Swap or stitch with the block's scan settings
source flow/$design/scan.tcl
set scan_chain_file $pnr_dir/scan_chains.json
source flow/lib/scan_$step.tcl

# Tie the new cells to the supplies
# The grid's connection rules exist only from the grid stage on.
if {[llength [[ord::get_db_block] getGlobalConnects]]} {
  global_connect
}

save_stage $output
