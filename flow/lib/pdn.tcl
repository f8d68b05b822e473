# Power grid stage

source flow/lib/setup.tcl
load_stage $pnr_dir/2_scan_swap.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the notch from its hard blockage
set notch {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    set notch [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
if {$notch eq ""} {
  error "no notch blockage in the floorplan"
}
lassign $notch notch_x notch_y

# Lay out the bumps over the L
# VDD and VSS alternate along both axes of the one grid, so each rail's bumps
# stand 71 um apart on the diagonal.
set half_pad [expr {$bump_pad / 2}]
lassign $bump_origin bump_x0 bump_y0
set bumps {}
for {set i 0} {$bump_x0 + $i * $bump_pitch + $half_pad <= $core_x1} {incr i} {
  for {set j 0} {$bump_y0 + $j * $bump_pitch + $half_pad <= $core_y1} {incr j} {
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    set y [expr {$bump_y0 + $j * $bump_pitch}]
    if {$x - $half_pad < $core_x0 || $y - $half_pad < $core_y0} {
      continue
    }
    if {$x + $half_pad > $notch_x && $y + $half_pad > $notch_y} {
      continue
    }
    lappend bumps [expr {($i + $j) % 2 ? "VSS" : "VDD"}] $x $y
  }
}
set bump_file [open $pnr_dir/3_pdn.bumps w]
puts $bump_file "net x y pad"
foreach {net x y} $bumps {
  puts $bump_file "$net $x $y $bump_pad"
}
close $bump_file
puts "Bumps: [expr {[llength $bumps] / 3}] on a $bump_pitch um grid, written to $pnr_dir/3_pdn.bumps"

# Align the mesh to the bumps
# VDD straps sit a quarter of the pair pitch below or west of each bump
# column or row, VSS straps a quarter above, so that each pad covers two
# straps of its own rail on M8 and on M9.
set quarter [expr {$mesh_pitch / 4}]
set m9_offset [expr {fmod($bump_x0 - $quarter - $core_x0 + 10 * $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $quarter - $core_y0 + 10 * $mesh_pitch, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $lower_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $lower_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

# Join the layers
# Cut pitches above M6 are wider than the technology LEF asks: the default via
# arrays break the kit's V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macros' M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
