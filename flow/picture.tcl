# Layout picture

set platform_dir $::env(PLATFORM_DIR)
set layout_def $::env(LAYOUT_DEF)
set picture $::env(LAYOUT_PICTURE)

# Draw under catch
# With the GUI started, an error would leave the session waiting in its event
# loop, so any error ends it with a failure instead.
if {[catch {
  # Read the views
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    read_lef $platform_dir/lef/$macro.lef
  }
  puts "Reading $layout_def"
  read_def $layout_def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Name each unit's highlight group
  # The eight groups are divided so that both banks and the units between
  # them stand apart. Slot tables and channel units of both directions share one.
  set unit_groups {
    u_link 0 u_nic 1 u_store_h2n 2 u_store_n2h 3 u_tracker 4
    u_slots_h2n 5 u_slots_n2h 5 u_chan_h2n 6 u_chan_n2h 6 u_regs 7 u_reset_sync 7
  }
  set unit_pattern "^([join [dict keys $unit_groups] |])\[./\]"

  # Label the registers and macros by their names
  set label [dict create]
  set unit_of [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE BLOCK}} {
      continue
    }
    if {[regexp $unit_pattern [$inst getName] -> unit]} {
      dict set label $inst [dict get $unit_groups $unit]
      dict set unit_of $inst $unit
    } else {
      lappend open $inst
    }
  }
  puts "picture: [dict size $label] cells named after their unit, [llength $open] others"

  # Give every other cell the unit of most of its neighbours
  # Synthesis names only the registers after their unit. Nets with many loads
  # and clock nets are left out of the vote, because they join every unit.
  set neighbours [dict create]
  foreach inst $open {
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others [$other getInst]
        }
      }
    }
    dict set neighbours $inst $others
  }
  for {set pass 1} {$pass <= 40 && [llength $open]} {incr pass} {
    set still {}
    set decided {}
    foreach inst $open {
      set votes [dict create]
      foreach other [dict get $neighbours $inst] {
        if {[dict exists $unit_of $other]} {
          dict incr votes [dict get $unit_of $other]
        }
      }
      if {[dict size $votes] == 0} {
        lappend still $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend decided $inst $best
    }
    foreach {inst unit} $decided {
      dict set unit_of $inst $unit
      dict set label $inst [dict get $unit_groups $unit]
    }
    set open $still
    if {[llength $decided] == 0} {
      break
    }
  }
  puts "picture: [llength $open] cells reach no unit (clock trees and port buffers among them)"

  # Colour the cells
  dict for {inst group} $label {
    gui::highlight_inst [$inst getName] $group
  }

  # Name the pin edges
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set edge_labels [list \
    3 [expr {$height * 0.75}] "lnk_rx in, M4" "left center" \
    3 [expr {$height * 0.25}] "lnk_tx out, M4" "left center" \
    [expr {$width * 0.25}] 6 "nic_tx out, M5" center \
    [expr {$width * 0.75}] 6 "nic_rx in, M5" center \
    [expr {$width * 0.25}] [expr {$height - 6}] "AHB, clocks, reset, scan, M5" center]
  foreach {x y text anchor} $edge_labels {
    gui::add_label $x $y $text $anchor white 28
  }

  # Write the legend into the notch
  # The colours are those that the GUI gives its eight highlight groups.
  set group_colors {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 5 #008000 6 #800080 7 #0000ff}
  set x [expr {$width / 2 + 2}]
  set y [expr {$height - 12}]
  set legend [list "notch, no pins" white "H2N: lnk_rx > u_store_h2n > nic_tx" white \
    "N2H: nic_rx > u_store_n2h > lnk_tx" white]
  foreach group [lsort -unique [dict values $unit_groups]] {
    set names {}
    dict for {unit unit_group} $unit_groups {
      if {$unit_group == $group} {
        lappend names $unit
      }
    }
    lappend legend [join $names ", "] [dict get $group_colors $group]
  }
  lappend legend "grey: clock trees, port buffers, fill" white
  foreach {text color} $legend {
    gui::add_label $x $y $text "left center" $color 20
    set y [expr {$y - 7.5}]
  }

  # Draw cells, macros and pins
  # Wires would cover every cell, so all metal is hidden, and so are the
  # notch's blockages, which would cover the legend. At coarser resolutions
  # than 0.25 um a pixel the cells are no longer drawn.
  set options [list -display_option {Blockages/Placement false}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -area [list 0 0 $width $height] -resolution 0.25 {*}$options $picture
  puts "Wrote $picture"
} message]} {
  puts "Error: $message"
  exit 1
}
exit
