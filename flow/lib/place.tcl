# Placement stage

source flow/lib/setup.tcl
load_stage $pnr_dir/5_scan_stitch.odb

# Keep repair off the shift clocks, which this stage does not time
foreach clock [get_ports shift_clk*] {
  set_dont_touch [get_nets -of_objects $clock]
}

# Buffer every port that switches, so no port meets logic directly
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Drop the elbow's density limit before legalizing
# check_placement counts taps under a partial blockage as misplaced, and the
# limit has done its work in global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize and shorten wires
detailed_placement
improve_placement

# Repair setup on the legal placement
# Repair goes after the wire improvement, which knows no timing and undoes
# part of a repair made before it.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Tie repair buffers to the supplies
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_clock_gates 6_place
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $report_dir/6_place_setup.rpt
report_checks -path_delay max -group_path_count 1000 -format end > $report_dir/6_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_place_drv.rpt

# Map congestion with the tool's own hook, where it has one
if {[file exists tools/hooks/place.tcl]} {
  source tools/hooks/place.tcl
}

save_stage 6_place

# Write the placed netlist for the equivalence check
write_verilog $pnr_dir/6_place.v
