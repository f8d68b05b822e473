# ECO stage

set stage_corners {slow fast}
set stage_modes [list func $::env(SDC) shift $::env(SHIFT_SDC)]
set clock_tree_built 1
source flow/lib/setup.tcl
source flow/$design/eco.tcl
load_stage $pnr_dir/9_route.odb
set block [ord::get_db_block]

# Return the counts of what fails on the present parasitics
# An endpoint fails setup or hold below the stage's own target, which is
# zero unless the block's settings raise it.
proc eco_counts {} {
  set counts [dict create]
  foreach {mode sdc} $::stage_modes {
    foreach corner $::stage_corners {
      foreach {side check target} [list max setup $::eco_setup_target min hold $::eco_hold_target] {
        set paths [find_timing_paths -scenes ${mode}_$corner -path_delay $side -slack_max $target \
          -group_path_count 100000 -endpoint_path_count 1]
        dict set counts ${mode}_${corner}_$check [llength $paths]
      }
    }
  }
  dict set counts slew [sta::max_slew_violation_count]
  dict set counts capacitance [sta::max_capacitance_violation_count]
  dict set counts fanout [sta::max_fanout_violation_count]
  return $counts
}

# Extract the routed wires and time them
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::pnr_dir/$name.spef
  read_spef $::pnr_dir/$name.spef
  read_modes
}

# Write the counts before and after beside each other
proc eco_report {before after} {
  set lines [list [format "%-20s %8s %8s" check before after]]
  dict for {key count} $before {
    set later [expr {$after eq "" ? "-" : [dict get $after $key]}]
    lappend lines [format "%-20s %8d %8s" $key $count $later]
  }
  set stream [open $::report_dir/9_eco.rpt w]
  puts $stream [join $lines \n]
  close $stream
  puts "ECO counts (failing endpoints or pins)"
  puts [join $lines \n]
}

# Count what fails on the routed stage's extraction
read_spef $pnr_dir/9_route.spef
read_modes
report_scenes 9_eco_before
set before [eco_counts]
set failing 0
dict for {key count} $before {
  incr failing $count
}

# Leave a clean database as it is
if {$failing == 0} {
  eco_report $before ""
  puts "ECO: nothing fails, 9_route is kept unchanged as 9_eco"
  # Date the copies now, because a copy keeps its source's date and make would
  # then find the stage older than its stamp and run it again on every call.
  foreach suffix {odb def spef} {
    file copy -force $pnr_dir/9_route.$suffix $pnr_dir/9_eco.$suffix
    file mtime $pnr_dir/9_eco.$suffix [clock seconds]
  }
  exit
}

# Note each cell's master and place before the repair
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set place_before([$inst getName]) [$inst getLocation]
}

# Repair limits, then setup, then hold, on the extracted parasitics
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_target
repair_timing -hold -hold_margin $eco_hold_target

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell
set changed_insts 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && $place_before($name) eq [$inst getLocation]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed_insts cells new, resized or moved; [dict size $changed_nets] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
global_connect
set_thread_count 8
detailed_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1
set_thread_count 4
save_stage 9_eco

# Count again on the extracted routes
eco_extract 9_eco
report_scenes 9_eco
eco_report $before [eco_counts]
