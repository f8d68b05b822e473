# Routing stages

set stage_corners {slow fast}
set stage_modes [list func $::env(SDC) shift $::env(SHIFT_SDC)]
set clock_tree_built 1
source flow/lib/setup.tcl
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  load_stage $pnr_dir/7_cts.odb

  # Route globally, stopping on overflow
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_grt_congestion.rpt -verbose

  # Report congestion around the notch's inside corner
  # The four 512-bit paths meet there, so it is read before the die's totals.
  # Cells in the notch or under a macro are left out, because their
  # obstructions count as full.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set notch_corner [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]]
  set window [expr {round($congestion_window * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set open_cells {}
  for {set x [$grid getXIdx [expr {[lindex $notch_corner 0] - $window}]]} \
      {$x <= [$grid getXIdx [expr {[lindex $notch_corner 0] + $window}]]} {incr x} {
    for {set y [$grid getYIdx [expr {[lindex $notch_corner 1] - $window}]]} \
        {$y <= [$grid getYIdx [expr {[lindex $notch_corner 1] + $window}]]} {incr y} {
      set center_x [expr {[lindex $grid_x $x] + ([lindex $grid_x 1] - [lindex $grid_x 0]) / 2}]
      set center_y [expr {[lindex $grid_y $y] + ([lindex $grid_y 1] - [lindex $grid_y 0]) / 2}]
      if {$center_x >= [lindex $notch_corner 0] && $center_y >= [lindex $notch_corner 1]} {
        continue
      }
      set covered 0
      foreach box $macro_boxes {
        if {$center_x >= [$box xMin] && $center_x <= [$box xMax] && $center_y >= [$box yMin] && $center_y <= [$box yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend open_cells [list $x $y]
      }
    }
  }
  set lines [list [format "Congestion within %.0f um of the notch corner (%.1f, %.1f), %d gcells" \
    $congestion_window $notch_x $notch_y [llength $open_cells]]]
  lappend lines [format "%-6s %9s %9s %7s %10s" layer capacity usage percent full_cells]
  foreach layer_name $congestion_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set capacity 0
    set usage 0
    set full 0
    foreach cell $open_cells {
      lassign $cell x y
      set cell_capacity [$grid getCapacity $layer $x $y]
      set cell_usage [$grid getUsage $layer $x $y]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      if {$cell_capacity > 0 && $cell_usage >= $cell_capacity} {
        incr full
      }
    }
    lappend lines [format "%-6s %9.0f %9.0f %6.1f%% %10d" $layer_name $capacity $usage \
      [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}] $full]
  }
  set stream [open $report_dir/8_grt_notch.rpt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]

  # Time on the global routes
  estimate_parasitics -global_routing
  read_modes
  report_scenes 8_grt_routed

  # Repair on global-route parasitics and route the changed nets again
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/8_grt_congestion_repaired.rpt

  # Check antennas on the global routes
  set antenna_count [check_antennas -report_file $report_dir/8_grt_antenna.rpt]
  puts "Antenna violations on global routes: $antenna_count"
  if {$antenna_count > 0} {
    repair_antennas
    check_antennas -report_file $report_dir/8_grt_antenna_repaired.rpt
  }

  # Report timing, trees and limits
  estimate_parasitics -global_routing
  read_modes
  report_scenes 8_grt
  report_clock_gates 8_grt
  report_clock_trees 8_grt
  report_design_area
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $report_dir/8_grt_setup.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $report_dir/8_grt_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_grt_drv.rpt

  save_stage 8_grt
} else {
  load_stage $pnr_dir/8_grt.odb

  # Refuse a route that global routing timed far off
  estimate_parasitics -global_routing
  read_modes
  set scene [sta::find_scene func_slow]
  set setup_slack [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  if {$setup_slack < $route_setup_floor} {
    utl::error FLW 901 [format "detailed route: setup slack %.1f ps at global route is below %.1f ps" \
      $setup_slack $route_setup_floor]
  }

  # Route in detail
  set_thread_count 8
  detailed_route -output_drc $report_dir/9_route_drc.rpt -verbose 1
  set_thread_count 4
  if {[file exists tools/hooks/route.tcl]} {
    source tools/hooks/route.tcl
  }
  save_stage 9_route

  # Time the extracted routes
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $pnr_dir/9_route.spef
  read_spef $pnr_dir/9_route.spef
  read_modes
  report_scenes 9_route
  report_clock_gates 9_route
}
