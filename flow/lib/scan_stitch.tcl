# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc scan_is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc scan_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_port_location {name} {
  set block [ord::get_db_block]
  set pins [[$block findBTerm $name] getBPins]
  if {![llength $pins]} {
    set core [$block getCoreArea]
    return [list [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMax]]
  }
  set box [[lindex $pins 0] getBBox]
  list [$box xMin] [$box yMin]
}

proc scan_output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# Return the clock pins that a net reaches through buffers
proc scan_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_buffer $inst]} {
      set output [[lindex [$inst getITerms] 0] getNet]
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output [$term getNet]
        }
      }
      if {$output ne "NULL"} {
        lappend pins {*}[scan_clock_pins $output]
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Return the flops and macros behind a clock pin
proc scan_clock_leaves {iterm} {
  set inst [$iterm getInst]
  if {[scan_is_flop $inst]} {
    return [list $inst]
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return [list $inst]
  }
  if {![scan_is_clock_gate $inst]} {
    utl::error FLW 811 "scan stitch: clock reaches [$inst getName] ([[$inst getMaster] getName]), which is neither a flop, a clock gate nor a macro"
  }
  set leaves {}
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    foreach pin [scan_clock_pins $gated] {
      lappend leaves {*}[scan_clock_leaves $pin]
    }
  }
  return $leaves
}

# Order points along a Hilbert curve over the core
proc scan_hilbert {x y} {
  set index 0
  for {set s 512} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Find the notch's inside corner from the rows that stop short of the east edge
set core [$block getCoreArea]
set row_end 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![info exists row_reach($y)] || [$box xMax] > $row_reach($y)} {
    set row_reach($y) [$box xMax]
  }
  set row_end [expr {max($row_end, [$box xMax])}]
}
set corner_x [expr {([$core xMin] + [$core xMax]) / 2}]
set corner_y [expr {([$core yMin] + [$core yMax]) / 2}]
set notch_rows 0
foreach y [lsort -integer -decreasing [array names row_reach]] {
  if {$row_reach($y) >= $row_end} {
    break
  }
  if {!$notch_rows || $row_reach($y) > $corner_x} {
    set corner_x $row_reach($y)
  }
  set corner_y $y
  incr notch_rows
}
puts [format "scan stitch: groups ordered around (%.2f, %.2f) um, %d short rows" \
  [expr {double($corner_x) / $dbu}] [expr {double($corner_y) / $dbu}] $notch_rows]

# Collect the clock units: gate branches, ungated flops and macros
set units {}
set flop_count 0
foreach clock $scan_functional_clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach pin [scan_clock_pins $net] {
    set leaves [scan_clock_leaves $pin]
    set flops {}
    set x 0
    set y 0
    foreach leaf $leaves {
      if {[scan_is_flop $leaf]} {
        lappend flops $leaf
      }
      lassign [scan_center $leaf] lx ly
      incr x $lx
      incr y $ly
    }
    if {[llength $leaves]} {
      set x [expr {$x / [llength $leaves]}]
      set y [expr {$y / [llength $leaves]}]
    } else {
      lassign [scan_center [$pin getInst]] x y
    }
    set unit [dict create clock $clock pins [list $pin] flops $flops x $x y $y]
    foreach flop $flops {
      set unit_of($flop) [llength $units]
    }
    lappend units $unit
    incr flop_count [llength $flops]
  }
}

# Check that every flop was found
set all_flops 0
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    incr all_flops
  }
}
if {$all_flops != $flop_count} {
  utl::error FLW 812 "scan stitch: $flop_count of $all_flops scan flops are clocked from [join $scan_functional_clocks {, }]"
}
puts "scan stitch: $flop_count flops in [llength $units] clock units"

# Pair each synchronizer first stage with the flop it feeds
set second_of [dict create]
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} {
    continue
  }
  set matched 0
  foreach pattern $scan_sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }

  # Find the flop of its own synchronizer behind the reset logic and buffers
  # Placement can put a chain of inverters between the stages, so the search
  # goes 16 cells deep.
  set sync_prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $inst} {
          continue
        }
        if {[scan_is_flop $load]} {
          if {[[$iterm getMTerm] getName] eq "D" && [string first $sync_prefix [$load getName]] == 0} {
            lappend found $load
          }
        } elseif {![scan_is_clock_gate $load] && [[$load getMaster] getType] ne "BLOCK"} {
          foreach term [$load getITerms] {
            if {[$term isOutputSignal]} {
              lappend next [$term getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 813 "scan stitch: synchronizer stage [$inst getName] feeds [llength $found] flops of its own synchronizer, not one"
  }
  set second [lindex $found 0]
  dict set second_of $inst $second

  # Merge both stages into one unit
  set keep $unit_of($inst)
  set drop $unit_of($second)
  if {$keep != $drop} {
    set merged [lindex $units $keep]
    dict lappend merged pins {*}[dict get [lindex $units $drop] pins]
    dict lappend merged flops {*}[dict get [lindex $units $drop] flops]
    lset units $keep $merged
    lset units $drop [dict create clock "" pins {} flops {} x 0 y 0]
    foreach flop [dict get $merged flops] {
      set unit_of($flop) $keep
    }
  }
}
puts "scan stitch: [dict size $second_of] synchronizer first stages"

# Sort the units from the north end of the west arm to the east end of the south arm
# Cells that global placement left in the notch go to the nearer arm.
set pi [expr {acos(-1)}]
set order {}
set index 0
foreach unit $units {
  if {[llength [dict get $unit pins]]} {
    set bearing [expr {atan2([dict get $unit y] - $corner_y, [dict get $unit x] - $corner_x)}]
    if {$bearing < $pi / 4} {
      set bearing [expr {$bearing + 2 * $pi}]
    }
    lappend order [list $index $bearing [llength [dict get $unit flops]]]
  }
  incr index
}
set order [lsort -real -index 1 $order]

# Cut the sorted units into groups of equal flop count
set group_count [llength $scan_shift_clocks]
set target [expr {double($flop_count) / $group_count}]
set cumulative 0
set group 0
foreach entry $order {
  lassign $entry index bearing size
  if {$group < $group_count - 1 && $cumulative + $size / 2.0 > ($group + 1) * $target} {
    incr group
  }
  set group_of($index) $group
  incr cumulative $size
}

# Move small units across each border until every border's prefix is on target
set tolerance [expr {max(2, int($target * 0.005))}]
for {set g 0} {$g < $group_count} {incr g} {
  set group_flops($g) 0
}
foreach entry $order {
  lassign $entry index bearing size
  incr group_flops($group_of($index)) $size
}
set prefix 0
for {set g 0} {$g < $group_count - 1} {incr g} {
  incr prefix $group_flops($g)
  set excess [expr {$prefix - ($g + 1) * $target}]
  if {$excess > $tolerance} {
    set from $g
    set to [expr {$g + 1}]
    set candidates [lreverse $order]
  } elseif {$excess < -$tolerance} {
    set from [expr {$g + 1}]
    set to $g
    set candidates $order
  } else {
    continue
  }
  foreach entry $candidates {
    lassign $entry index bearing size
    if {abs($excess) <= $tolerance} {
      break
    }
    if {$group_of($index) != $from || $size == 0 || 2 * $size > abs($excess)} {
      continue
    }
    set group_of($index) $to
    incr group_flops($from) -$size
    incr group_flops($to) $size
    set step [expr {$from < $to ? -$size : $size}]
    set excess [expr {$excess + $step}]
    set prefix [expr {$prefix + $step}]
  }
}
for {set g 0} {$g < $group_count} {incr g} {
  puts "scan stitch: group $g ([lindex $scan_shift_clocks $g]) $group_flops($g) flops"
}

# Insert each group's clock multiplexers beside the clock ports
set mux_master [$db findMaster $scan_clock_mux_cell]
set inverter_master [$db findMaster $scan_inverter_cell]
set mode_net [[$block findBTerm $scan_mode_port] getNet]
if {$mode_net eq "NULL"} {
  set mode_net [odb::dbNet_create $block $scan_mode_port]
  [$block findBTerm $scan_mode_port] connect $mode_net
}
set mode_inverted [odb::dbNet_create $block scan_mode_n]
set inverter [odb::dbInst_create $block $inverter_master scan_mode_inverter]
[$inverter findITerm A] connect $mode_net
[$inverter findITerm Y] connect $mode_inverted
scan_place $inverter {*}[scan_port_location $scan_mode_port]

set muxes {}
foreach clock $scan_functional_clocks {
  set clock_net [[$block findBTerm $clock] getNet]
  lassign [scan_port_location $clock] clock_x clock_y
  for {set g 0} {$g < $group_count} {incr g} {
    set pins {}
    foreach entry $order {
      set index [lindex $entry 0]
      set unit [lindex $units $index]
      if {$group_of($index) == $g && [dict get $unit clock] eq $clock} {
        lappend pins {*}[dict get $unit pins]
      }
    }
    if {![llength $pins]} {
      continue
    }
    set shift_clock [lindex $scan_shift_clocks $g]
    set shift_net [[$block findBTerm $shift_clock] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block $shift_clock]
      [$block findBTerm $shift_clock] connect $shift_net
    }
    set name scan_${clock}_group$g
    set mux [odb::dbInst_create $block $mux_master ${name}_mux]
    set group_net [odb::dbNet_create $block $name]
    [$mux findITerm A1] connect $clock_net
    [$mux findITerm A2] connect $mode_inverted
    [$mux findITerm B1] connect $shift_net
    [$mux findITerm B2] connect $mode_net
    [$mux findITerm Y] connect $group_net
    scan_place $mux [expr {$clock_x + 2 * $dbu * $g}] $clock_y
    foreach pin $pins {
      $pin connect $group_net
    }
    lappend muxes [list $g ${name}_mux $clock $shift_clock [llength $pins]]
    puts "scan stitch: ${name}_mux ($scan_clock_mux_cell) takes [llength $pins] clock pins from $clock or $shift_clock"
  }
}

# Remove clock buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach clock $scan_functional_clocks {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![scan_is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getITermCount] + [$output getBTermCount] <= 1} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        set removed 1
      }
    }
  }
}

# Order each group's flops along the curve, second stages behind their first
set width [expr {max([$core dx], [$core dy]) / 1023.0}]
set chains {}
for {set g 0} {$g < $group_count} {incr g} {
  set points {}
  set seconds [dict values $second_of]
  foreach entry $order {
    set index [lindex $entry 0]
    if {$group_of($index) != $g} {
      continue
    }
    foreach flop [dict get [lindex $units $index] flops] {
      if {$flop in $seconds} {
        continue
      }
      lassign [scan_center $flop] x y
      set cell_x [expr {min(1023, max(0, int(($x - [$core xMin]) / $width)))}]
      set cell_y [expr {min(1023, max(0, int(($y - [$core yMin]) / $width)))}]
      lappend points [list $flop [scan_hilbert $cell_x $cell_y]]
    }
  }
  set ordered {}
  foreach point [lsort -integer -index 1 $points] {
    set flop [lindex $point 0]
    lappend ordered $flop
    if {[dict exists $second_of $flop]} {
      lappend ordered [dict get $second_of $flop]
    }
  }

  # Cut the group into chains of equal length, never after a first stage
  set total [llength $ordered]
  set start 0
  for {set j 0} {$j < $scan_chains_per_group} {incr j} {
    set end [expr {($j + 1) * $total / $scan_chains_per_group}]
    if {$end < $total && [dict exists $second_of [lindex $ordered [expr {$end - 1}]]]} {
      incr end
    }
    lappend chains [list $g [lrange $ordered $start [expr {$end - 1}]]]
    set start $end
  }
}

# Stitch each chain from its scan input to its scan output
set buffer_master [$db findMaster $scan_output_buffer_cell]
set chain 0
set description {}
foreach entry $chains {
  lassign $entry g flops
  set in_name "$scan_in_port\[$chain\]"
  set out_name "$scan_out_port\[$chain\]"
  set in_term [$block findBTerm $in_name]
  set out_term [$block findBTerm $out_name]

  # Start the chain at the end nearer its scan input
  lassign [scan_port_location $in_name] in_x in_y
  lassign [scan_center [lindex $flops 0]] head_x head_y
  lassign [scan_center [lindex $flops end]] tail_x tail_y
  set head_distance [expr {abs($head_x - $in_x) + abs($head_y - $in_y)}]
  set tail_distance [expr {abs($tail_x - $in_x) + abs($tail_y - $in_y)}]
  if {$tail_distance < $head_distance} {
    set reversed {}
    set index [llength $flops]
    while {$index > 0} {
      incr index -1
      set flop [lindex $flops $index]
      if {[dict exists $second_of $flop] && [llength $reversed]} {
        set reversed [linsert $reversed end-1 $flop]
      } else {
        lappend reversed $flop
      }
    }
    set flops $reversed
  }

  # Connect the scan input
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_name]
    $in_term connect $in_net
  }
  set previous $in_net
  set entries {}
  set position 0
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [scan_output_net $flop QN]
    incr position
    lappend entries [list [$flop getName] [expr {$position % 2}]]
  }

  # Replace the tie on the scan output with a buffer from the tail
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    while {$old ne "NULL" && [$old getITermCount] + [$old getBTermCount] <= 1} {
      set driver ""
      foreach term [$old getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      set next "NULL"
      if {$driver ne "" && [regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]]} {
        foreach term [$driver getITerms] {
          if {[$term isInputSignal]} {
            set next [$term getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
      set old $next
    }
  }
  set out_net [odb::dbNet_create $block $out_name]
  $out_term connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [scan_center [lindex $flops end]] x y
  scan_place $buffer $x $y

  lappend description [list $chain $g $in_name $out_name [expr {[llength $flops] % 2}] $entries]
  incr chain
}

# Build the scan enable tree, leaves along each chain
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set tree_master [$db findMaster $scan_buffer_cell]
proc scan_enable_buffer {master name loads} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach load $loads {
    $load disconnect
    $load connect $net
    lassign [scan_center [$load getInst]] lx ly
    incr x $lx
    incr y $ly
  }
  scan_place $buffer [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  return [$buffer findITerm A]
}
set group_inputs [dict create]
foreach entry $description {
  set chain [lindex $entry 0]
  set g [lindex $entry 1]
  set leaves {}
  set pins {}
  foreach flop_entry [lindex $entry 5] {
    lappend pins [[$block findInst [lindex $flop_entry 0]] findITerm SE]
    if {[llength $pins] == $scan_enable_fanout} {
      lappend leaves [scan_enable_buffer $tree_master scan_enable_chain${chain}_leaf[llength $leaves] $pins]
      set pins {}
    }
  }
  if {[llength $pins]} {
    lappend leaves [scan_enable_buffer $tree_master scan_enable_chain${chain}_leaf[llength $leaves] $pins]
  }
  foreach leaf $leaves {
    $leaf connect $enable_net
  }
  dict lappend group_inputs $g [scan_enable_buffer $tree_master scan_enable_chain$chain $leaves]
}
dict for {g inputs} $group_inputs {
  foreach input $inputs {
    $input connect $enable_net
  }
  [scan_enable_buffer $tree_master scan_enable_group$g $inputs] connect $enable_net
}
puts "scan stitch: scan enable tree of [expr {[llength $description] + [dict size $group_inputs]}] branch buffers"

# Check the chain lengths and ends
set shortest [llength [lindex $description 0 5]]
set longest $shortest
foreach entry $description {
  set length [llength [lindex $entry 5]]
  set shortest [expr {min($shortest, $length)}]
  set longest [expr {max($longest, $length)}]
  set tail [lindex $entry 5 end 0]
  foreach pattern $scan_sync_first_stages {
    if {[string match $pattern $tail]} {
      utl::error FLW 815 "scan stitch: chain [lindex $entry 0] ends on synchronizer stage $tail"
    }
  }
}
set spread [expr {double($longest - $shortest) / $shortest}]
puts [format "scan stitch: %d chains of %d to %d flops, spread %.2f%%" [llength $description] $shortest $longest [expr {100 * $spread}]]
if {$spread > $scan_length_tolerance} {
  utl::error FLW 814 "scan stitch: chain lengths spread by more than [expr {100 * $scan_length_tolerance}]%"
}

# Write the chain description
file mkdir [file dirname $scan_chain_file]
set stream [open $scan_chain_file w]
puts $stream "{"
puts $stream "  \"design\": \"[$block getName]\","
puts $stream "  \"groups\": \["
set lines {}
for {set g 0} {$g < $group_count} {incr g} {
  set names {}
  foreach mux $muxes {
    if {[lindex $mux 0] == $g} {
      lappend names "\"[lindex $mux 1]\""
    }
  }
  lappend lines "    {\"group\": $g, \"shift_clock\": \"[lindex $scan_shift_clocks $g]\", \"flops\": $group_flops($g), \"clock_muxes\": \[[join $names {, }]\]}"
}
puts $stream [join $lines ",\n"]
puts $stream "  \],"
puts $stream "  \"chains\": \["
set chain_lines {}
foreach entry $description {
  lassign $entry chain g in_name out_name out_inverted entries
  set flop_lines {}
  foreach flop_entry $entries {
    set name [string map {\\ ""} [lindex $flop_entry 0]]
    lappend flop_lines "        {\"name\": \"$name\", \"inverted\": [expr {[lindex $flop_entry 1] ? "true" : "false"}]}"
  }
  set text "    {\"chain\": $chain, \"group\": $g, \"shift_clock\": \"[lindex $scan_shift_clocks $g]\",\n"
  append text "     \"scan_in\": \"$in_name\", \"scan_out\": \"$out_name\", \"length\": [llength $entries],\n"
  append text "     \"scan_out_inverted\": [expr {$out_inverted ? "true" : "false"}],\n"
  append text "     \"flops\": \[\n[join $flop_lines ",\n"]\n     \]}"
  lappend chain_lines $text
}
puts $stream [join $chain_lines ",\n"]
puts $stream "  \]"
puts $stream "}"
close $stream
puts "scan stitch: wrote $scan_chain_file"
