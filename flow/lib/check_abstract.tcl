# Abstract readback check

set design $::env(DESIGN)
set platform_dir $::env(PLATFORM_DIR)
set abstract $::env(ABSTRACT_LEF)
source flow/$design/setup.tcl
lassign [split $::env(ABSTRACT_NOTCH) ,] notch_x notch_y
set failures {}

# Read the abstract into an empty database
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL no macro $design in $abstract"
  puts "abstract check: FAIL on $abstract"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {$width != $die_width || $height != $die_height} {
  lappend failures "outline $width x $height um, the floorplan has $die_width x $die_height"
}

# Read the expected ports from the routed netlist
set expected [dict create]
set stream [open $::env(ABSTRACT_NETLIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction - high low name]} {
    if {$high eq ""} {
      dict set expected $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set expected "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|assign|[A-Za-z]\w*\s+\S+\s*\()} $line] && [dict size $expected]} {
    break
  }
}
close $stream
puts "abstract: [dict size $expected] ports in $::env(ABSTRACT_NETLIST)"

# Return the edge that a pin's shapes touch
# The notch edges are told apart from the outline, so a pin placed there is
# caught even though it lies on the block's boundary.
proc pin_edge {x0 y0 x1 y1} {
  global width height notch_x notch_y
  set tolerance 0.005
  if {abs($x1 - $notch_x) < $tolerance && $y0 >= $notch_y - $tolerance} {
    return notch_west
  }
  if {abs($y1 - $notch_y) < $tolerance && $x0 >= $notch_x - $tolerance} {
    return notch_south
  }
  if {$x0 < $tolerance} {
    return west
  }
  if {$x1 > $width - $tolerance} {
    return east
  }
  if {$y0 < $tolerance} {
    return south
  }
  if {$y1 > $height - $tolerance} {
    return north
  }
  return inside
}

# Return the interface of a port, with its edge, span along the edge and layer
proc port_rule {name} {
  global width height notch_x pin_hor_layers pin_ver_layers
  set half_x [expr {$width / 2}]
  set half_y [expr {$height / 2}]
  switch -glob -- $name {
    lnk_rx_* {return [list lnk_rx west $half_y $height $pin_hor_layers]}
    lnk_tx_* {return [list lnk_tx west 0 $half_y $pin_hor_layers]}
    nic_tx_* {return [list nic_tx south 0 $half_x $pin_ver_layers]}
    nic_rx_* {return [list nic_rx south $half_x $width $pin_ver_layers]}
    default {return [list "ahb, clocks, reset, scan" north 0 $notch_x $pin_ver_layers]}
  }
}

# Check every signal pin for its edge, span and layer
set edges {north east south west notch_south notch_west inside}
foreach edge $edges {
  set edge_count($edge) 0
}
set interface_count [dict create]
set found {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $mterm
    continue
  }
  lappend found $name
  if {![dict exists $expected $name]} {
    lappend failures "pin $name is not a port of the netlist"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend failures "pin $name has no shape"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set edge [pin_edge $x0 $y0 $x1 $y1]
  incr edge_count($edge)
  lassign [port_rule $name] interface want_edge low high layers
  dict incr interface_count "$interface $edge"
  set along [expr {$edge in {west east notch_west} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
  if {$edge ne $want_edge} {
    lappend failures "pin $name on the $edge edge at ($x0, $y0), wanted on the $want_edge edge"
  } elseif {$along < $low || $along > $high} {
    lappend failures "pin $name at $along um along the $edge edge, outside $low to $high"
  }
  if {$layer ni $layers} {
    lappend failures "pin $name on $layer, wanted on $layers"
  }
}
foreach name [dict keys $expected] {
  if {$name ni $found} {
    lappend failures "pin $name missing from the abstract"
  }
}

# Check that the supply pins lie under the bumps of their own net
set stream [open $::env(ABSTRACT_BUMPS)]
gets $stream
set bumps {}
while {[gets $stream line] >= 0} {
  if {[llength $line] == 4} {
    lappend bumps $line
  }
}
close $stream
set supply_lines {}
foreach mterm $supplies {
  set net [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set fed 0
  set own 0
  foreach bump $bumps {
    lassign $bump bump_net x y pad
    if {$bump_net ne $net} {
      continue
    }
    incr own
    set covered 0
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$x0 >= $x - $pad / 2 && $x1 <= $x + $pad / 2 && $y0 >= $y - $pad / 2 && $y1 <= $y + $pad / 2} {
        incr covered
      }
    }
    if {$covered} {
      incr fed
    } else {
      lappend failures "supply $net has no pin shape under its bump at ($x, $y)"
    }
  }
  set outside 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $::env(ABSTRACT_SUPPLY_LAYER)} {
      lappend failures "supply $net has a shape on $layer"
    }
    set under 0
    foreach bump $bumps {
      lassign $bump bump_net x y pad
      if {$bump_net eq $net && $x0 >= $x - $pad / 2 && $x1 <= $x + $pad / 2 && $y0 >= $y - $pad / 2 && $y1 <= $y + $pad / 2} {
        set under 1
      }
    }
    if {!$under} {
      incr outside
    }
  }
  if {$outside} {
    lappend failures "supply $net has $outside shapes under no bump of its own"
  }
  lappend supply_lines [format "%-6s %5d of %2d bumps fed, %3d shapes on %s" $net $fed $own [llength $shapes] \
    [lsort -unique [lmap shape $shapes {lindex $shape 0}]]]
}
foreach net [lsort -unique [lmap bump $bumps {lindex $bump 0}]] {
  if {$net ni [lmap mterm $supplies {$mterm getName}]} {
    lappend failures "supply $net missing from the abstract"
  }
}

# Check that no obstruction reaches into the notch
set notch_blocked 0
foreach box [$master getObstructions] {
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$x1 > $notch_x + 0.005 && $y1 > $notch_y + 0.005} {
    incr notch_blocked
  }
}
if {$notch_blocked} {
  lappend failures "$notch_blocked obstructions reach into the notch"
}

# Write the pin counts
set lines [list "Abstract $abstract read back into an empty database" \
  [format "Outline %.3f x %.3f um, notch from (%s, %s) um" $width $height $notch_x $notch_y] "" \
  [format "%-12s %6s" edge pins]]
foreach edge $edges {
  lappend lines [format "%-12s %6d" $edge $edge_count($edge)]
}
lappend lines [format "%-12s %6d" total [llength $found]] "" [format "%-26s %-12s %6s" interface edge pins]
foreach key [lsort [dict keys $interface_count]] {
  lappend lines [format "%-26s %-12s %6d" [lrange $key 0 end-1] [lindex $key end] [dict get $interface_count $key]]
}
lappend lines "" "Supply pins" {*}$supply_lines
set report [join $lines \n]
puts $report
set stream [open $::env(ABSTRACT_REPORT) w]
puts $stream $report
close $stream

# Report the verdict
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "abstract check: FAIL ([llength $failures] items) on $abstract"
  exit 1
}
puts "abstract check: PASS on $abstract, [llength $found] signal pins on their edges"
