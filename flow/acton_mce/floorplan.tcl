# ACTON-MCE floorplan

# Outline
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Snap the notch corner to the rows and sites
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set site_width [$site getWidth]
set row_height [$site getHeight]
set notch_x_dbu [expr {[$core xMin] + round(($notch_x * $dbu - [$core xMin]) / $site_width) * $site_width}]
set notch_y_dbu [expr {[$core yMin] + round(($notch_y * $dbu - [$core yMin]) / $row_height) * $row_height}]
set notch_x [expr {$notch_x_dbu / double($dbu)}]
set notch_y [expr {$notch_y_dbu / double($dbu)}]
puts "Notch from ($notch_x, $notch_y) to the north-east corner"

# Cut the rows at the notch
# The row below the notch is cut too, because its upper rail would lie half
# inside the notch's obstructions. Rows stop two sites short of the notch, so
# that the rails' line ends keep the M2 end-of-line keep-out from the
# obstruction's corner.
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[[$row getBBox] yMax] < $notch_y_dbu} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($notch_x_dbu - [lindex $origin 0]) / $site_width - 2}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# Block the notch for cells and wires
set die_x_dbu [expr {round($die_width * $dbu)}]
set die_y_dbu [expr {round($die_height * $dbu)}]
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x_dbu $notch_y_dbu $die_x_dbu $die_y_dbu
  }
}

# Find the macros of a unit
proc unit_macros {unit master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match "${unit}\[./\]*" [$inst getName]]
        && [string match $master_pattern [$master getName]]} {
      lappend found [$inst getName]
    }
  }
  if {$found eq ""} {
    error "no $master_pattern macro under $unit"
  }
  return [lsort -dictionary $found]
}

# Place a bank: data macros in name order, then the check macro. Pins are on
# the left edge, so R0 and MY alternate and each channel serves two pin edges.
proc place_bank {unit x y} {
  global bank_back_gap bank_channel dbu
  set macros [concat [unit_macros $unit fakeram_256x128] [unit_macros $unit fakeram_256x64]]
  set orients {R0 MY R0 MY R0}
  set gaps [list $bank_back_gap $bank_channel $bank_back_gap $bank_channel 0]
  foreach name $macros orient $orients gap $gaps {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set width [expr {[[[[ord::get_db_block] findInst $name] getMaster] getWidth] / double($dbu)}]
    set x [expr {$x + $width + $gap}]
  }
  puts "Placed [llength $macros] macros of $unit, ending at x $x"
}

# Place the H2N bank north of the elbow
set h2n_y [expr {$notch_y + $bank_edge_gap}]
place_bank u_store_h2n $h2n_bank_x $h2n_y

# Place the N2H bank east of the elbow, the NIC strip below it
set bank_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set n2h_y [expr {$notch_y - $bank_edge_gap - $bank_height}]
place_bank u_store_n2h $n2h_bank_x $n2h_y

# Place the slot records and channel tables at the inside corner
# They face west to the tracker and slot logic, and keep cells away from the
# corner while the buses cross above them on M5 to M7.
set record_top [expr {$notch_y - $bank_edge_gap}]
set x [expr {$notch_x - $bank_edge_gap}]
foreach direction {n2h h2n} {
  set record [unit_macros u_slots_$direction fakeram7_256x34]
  set table [unit_macros u_chan_$direction fakeram7_64x28]
  set record_master [[$block findInst $record] getMaster]
  set table_master [[$block findInst $table] getMaster]
  set record_x [expr {$x - [$record_master getWidth] / double($dbu)}]
  set record_y [expr {$record_top - [$record_master getHeight] / double($dbu)}]
  place_macro -macro_name $record -location [list $record_x $record_y] -orientation R0
  set table_x [expr {$x - [$table_master getWidth] / double($dbu)}]
  set table_y [expr {$record_y - 4.0 - [$table_master getHeight] / double($dbu)}]
  place_macro -macro_name $table -location [list $table_x $table_y] -orientation R0
  set x [expr {min($record_x, $table_x) - $bank_channel}]
}

# Keep room for hold buffers beside the macro pins
# Every input pin needs about five buffers at both corners, so the band in
# front of each pin edge stays half empty.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x0 [expr {$x1 - $hold_room_width}]
  } else {
    set x0 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set x1 [expr {$x0 + $hold_room_width}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $hold_room_density
}

# Hold the elbow's density down at the inside corner
set keepout_x [expr {$notch_x - [lindex $elbow_keepout_size 0]}]
set keepout_y [expr {$notch_y - [lindex $elbow_keepout_size 1]}]
create_blockage -region [list $keepout_x $keepout_y $notch_x $notch_y] -max_density $elbow_max_density

# Place the pins by interface
set half_x [expr {$die_width / 2}]
set half_y [expr {$die_height / 2}]
set interfaces [list \
  lnk_rx_*  left:$half_y-$die_height \
  lnk_tx_*  left:0-$half_y \
  nic_tx_*  bottom:0-$half_x \
  nic_rx_*  bottom:$half_x-$die_width \
  {ahb_* clk rst_n hclk shift_clk* scan_*} top:0-[expr {$notch_x - $pin_corner_gap}]]
foreach {patterns region} $interfaces {
  set ports [get_ports $patterns]
  puts "Pins $patterns: [llength $ports] on $region"
  set_io_pin_constraint -pin_names $ports -region $region
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance $pin_corner_gap \
  -exclude top:$notch_x-$die_width -exclude right:$notch_y-$die_height
