# ACTON-MCE clock structure

set block [ord::get_db_block]

# Estimate tree wires on their own layer
set_wire_rc -clock -layer $clock_wire_layer

# Find the group multiplexers, one tree root each
set clock_roots [clock_group_roots $scan_functional_clocks $scan_clock_mux_cell]
puts "clock: [llength $clock_roots] group roots: [lmap net $clock_roots {$net getName}]"

# Take the SRAM clock gates off the roots
# The builder would balance the SRAMs as sinks of their own, apart from the
# registers that feed them. They join the register tree once it stands.
set macro_gates {}
foreach root $clock_roots {
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    foreach load [$gated getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend macro_gates [list $gate $root $load]
        break
      }
    }
  }
}
foreach entry $macro_gates {
  lassign $entry gate root pin
  [$gate findITerm CLK] disconnect
}
puts "clock: [llength $macro_gates] SRAM clock gates held back"

# Build the trees from the clock ports
# The builder takes each group multiplexer as a gate, builds a tree below it
# and balances the four groups of clk. Trees built on the four multiplexer
# outputs alone came out up to 85 ps apart, which func times as skew.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -repair_clock_nets

# Return the nets of a tree that drive register clock pins
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

# Return the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Buffer each clock port that still meets a multiplexer directly
# The builder leaves a shift clock with few sinks unbuffered, and no port may
# meet logic without a buffer.
set scan_clock_port_nets {}
foreach clock [concat $scan_functional_clocks $scan_shift_clocks] {
  set port_net [[$block findBTerm $clock] getNet]
  set direct {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend direct $iterm
    }
  }
  if {[llength $direct] == 0} {
    continue
  }
  unset_dont_touch [get_nets [$port_net getName]]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$port_net getName]] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_port
  foreach iterm [$port_net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend scan_clock_port_nets [[$output getNet] getName]
      }
    }
  }
  puts "clock: buffered $clock at its port ahead of [llength $direct] loads"
}

# Keep the clock ports' nets and the multiplexers as the builder left them
# Repair would otherwise buffer the shift clock nets as data in func, where
# they time nothing, and swap the multiplexers that balance the groups.
set_dont_touch [get_nets [concat $scan_functional_clocks $scan_shift_clocks $scan_clock_port_nets]]
foreach root $clock_roots {
  set_dont_touch [sta::db_to_sta_inst [net_driver $root]]
}

# Place each SRAM clock gate at its macro's clock pin
# The gate drives the pin alone, so a larger gate right beside it keeps the
# pin's edge sharp; a small one far off gave edges of several hundred ps.
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $macro_clock_gate_cell]
foreach entry $macro_gates {
  lassign $entry gate root pin
  set pin_box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate swapMaster $gate_master
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - round($macro_halo * $dbu) - [$gate_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + round($macro_halo * $dbu)}]
  }
  $gate setLocation $x [expr {$pin_y - [$gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
}

# Hang each SRAM clock gate on its group's tree, above the nearest leaf
# Hung one level up, the SRAMs were still clocked 20 to 40 ps after their
# registers, which cost the read paths setup and took 2,000 more hold
# buffers. Two levels up they run up to 35 ps ahead of them.
# The leaves are listed before any gate is hung, because a hung gate makes
# its tree net a leaf, and a gate hung two levels above that one landed
# next to the root, 76 ps ahead of the next sink of its group.
set root_leaves [dict create]
foreach root $clock_roots {
  dict set root_leaves $root [tree_leaves $root]
}
foreach entry $macro_gates {
  lassign $entry gate root pin
  lassign [$gate getLocation] gate_x gate_y
  set best NULL
  set best_distance 0
  foreach leaf [dict get $root_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net $best
  for {set level 0} {$level < $clock_macro_hang_levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || $net eq $root} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $net
  puts [format "clock: %s on %s, %.1f um from the nearest leaf driver" [$gate getName] [$net getName] \
    [expr {double($best_distance) / $dbu}]]
}
