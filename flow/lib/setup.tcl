# Common stage setup

set_thread_count 4

set design $::env(DESIGN)
set platform_dir $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir
source flow/$design/setup.tcl
source flow/$design/scan.tcl

# Read technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read the corners of the stage, the slow one unless it names more
if {![info exists stage_corners]} {
  set stage_corners {slow}
}
set lib_dir $platform_dir/lib/NLDM
set corner_process {slow SS fast FF}
foreach corner $stage_corners {
  set process [dict get $corner_process $corner]
  set corner_libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      set library $lib_dir/asap7sc7p5t_[format $group $vt $process]
      read_liberty $library
      lappend corner_libraries($corner) $library
    }
  }
}

# Read the SRAMs, whose one typical view serves every corner
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
  foreach corner $stage_corners {
    lappend corner_libraries($corner) $lib_dir/$macro.lib
  }
}
suppress_message STA 1212

# Load the previous stage, or the netlist for the first
proc load_stage {input} {
  global design
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $design
  }
  if {[info exists ::stage_modes]} {
    read_modes
    foreach {mode sdc} $::stage_modes {
      foreach corner $::stage_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
      }
    }
  } else {
    read_sdc $::env(SDC)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
  if {[llength [[ord::get_db_block] getRows]] > 0} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  }
}

# Read each mode's constraints, with propagated clocks once the trees stand
# Reading again deletes the clocks first, because port delays that were set
# against an ideal edge would otherwise stay beside those that follow the tree.
# Stages read them again after each estimate or extraction of the wires,
# because the port delays take the register nearest the mean arrival as they
# are read, and without wires an SRAM clock pin 80 ps early was taken.
proc read_modes {} {
  foreach {mode sdc} $::stage_modes {
    set_mode $mode
    set clocks [all_clocks]
    if {[llength $clocks]} {
      delete_clock $clocks
    }
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::stage_modes 0]
}

# Report slack in each mode and corner
proc report_scenes {stage} {
  set lines [list [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]]
  foreach {mode sdc} $::stage_modes {
    foreach corner $::stage_corners {
      set scene [sta::find_scene ${mode}_$corner]
      set figures {}
      foreach side {max min} {
        lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      }
      lappend lines [format "%-12s %10.1f %12.1f %10.1f %12.1f" ${mode}_$corner {*}$figures]
    }
  }
  set stream [open $::report_dir/${stage}_slack.rpt w]
  puts $stream [join $lines \n]
  close $stream
  puts "Slack after $stage (ps)"
  puts [join $lines \n]
}

# Save a stage
proc save_stage {name} {
  puts "Writing $::pnr_dir/$name.odb and .def"
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}

# Find the tree roots: the outputs of the multiplexers behind the clock
# ports, also through the buffers of a built tree. Every size and threshold
# of the multiplexer's cell counts, because the tree builder sizes it.
proc clock_group_roots {clocks master} {
  regsub {x[0-9p]+_.*$} $master {} stem
  set roots {}
  set nets {}
  foreach clock $clocks {
    lappend nets [[[ord::get_db_block] findBTerm $clock] getNet]
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        set is_mux [string match ${stem}x* $name]
        if {$is_mux || [regexp {^(BUF|INV)} $name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              if {$is_mux} {
                lappend roots [$output getNet]
              } else {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $roots]
}

# Return the port that drives a net through buffers and inverters
proc net_source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Return the register and SRAM clock pins below a clock net
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Report insertion and skew of every clock in each mode and corner
proc report_clock_trees {stage} {
  sta::redirect_string_begin
  foreach {mode sdc} $::stage_modes {
    foreach corner $::stage_corners {
      puts "Scene ${mode}_$corner"
      report_clock_latency -scenes ${mode}_$corner -digits 1
      report_clock_skew -setup -scenes ${mode}_$corner -digits 1
      report_clock_skew -hold -scenes ${mode}_$corner -digits 1
    }
  }

  # Tabulate each group tree at the slow corner in shift
  # In shift every group has a clock of its own, rising a quarter period
  # after the last, so a pin's latest arrival less its group's edge is the
  # delay of that group's tree from its shift clock port.
  set_mode shift
  puts "Group trees, latest arrival at the slow corner in shift (ps)"
  puts [format "%-18s %-11s %7s %7s %7s %7s %7s" root clock registers min mean max skew]
  foreach root [clock_group_roots $::scan_functional_clocks $::scan_clock_mux_cell] {
    set mux [[lindex [$root getITerms] 0] getInst]
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
      }
    }
    set clock ""
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal]} {
        set port [net_source_port [$iterm getNet]]
        if {$port in $::scan_shift_clocks} {
          set clock $port
        }
      }
    }
    set edge [expr {[lsearch $::scan_shift_clocks $clock] * [get_property [get_clocks $clock] period] \
      / [llength $::scan_shift_clocks]}]
    set registers {}
    set macros {}
    foreach iterm [clock_sinks $root] {
      set latency [expr {[get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] - $edge}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macros [list [$iterm getInst] $latency]
      } else {
        lappend registers $latency
      }
    }
    set sum 0.0
    foreach latency $registers {
      set sum [expr {$sum + $latency}]
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {$sum / [llength $registers]}]
    puts [format "%-18s %-11s %7d %7.1f %7.1f %7.1f %7.1f" [$root getName] $clock [llength $registers] \
      $low $mean $high [expr {$high - $low}]]
    foreach entry $macros {
      lassign $entry inst latency
      puts [format "  SRAM %-50s %7.1f, %+.1f from the mean" [$inst getName] $latency [expr {$latency - $mean}]]
    }
  }
  set_mode [lindex $::stage_modes 0]

  set text [sta::redirect_string_end]
  set stream [open $::report_dir/${stage}_clocks.rpt w]
  puts $stream $text
  close $stream
  puts $text
}

# Report the register clock gates: count, flops behind them, enable slack
# A gate's latch takes its enable at the edge at the gate, ahead of the edge
# at its flops, so the enables are reported apart from the data paths.
# SRAM gates are counted apart, since a macro is their only load.
proc report_clock_gates {stage} {
  set register_gates {}
  set macro_gates 0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [expr {$gated eq "NULL" ? {} : [clock_sinks $gated]}]
    set behind 0
    set macro 0
    foreach sink $sinks {
      if {[[[$sink getInst] getMaster] isBlock]} {
        set macro 1
      } else {
        incr behind
      }
    }
    if {$macro} {
      incr macro_gates
    } else {
      lappend register_gates [list $inst $behind]
      incr flops $behind
    }
  }
  set lines [list "Register clock gates after $stage: [llength $register_gates] gates, $flops flops behind them;\
    $macro_gates SRAM gates"]
  if {[llength $register_gates]} {
    set counts [lmap entry $register_gates {lindex $entry 1}]
    lappend lines "Flops a gate: [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
    set pins [lmap entry $register_gates {sta::db_to_sta_pin [[lindex $entry 0] findITerm ENA]}]
    set modes [expr {[info exists ::stage_modes] ? $::stage_modes : [list func $::env(SDC)]}]
    foreach {mode sdc} $modes {
      if {$mode ne "func"} {
        continue
      }
      if {[info exists ::stage_modes]} {
        set_mode $mode
      }
      foreach corner $::stage_corners {
        set scene ${mode}_$corner
        if {[info exists ::stage_modes]} {
          set paths [find_timing_paths -to $pins -path_delay max -scenes $scene -group_path_count 1]
        } else {
          set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
        }
        if {[llength $paths] == 0} {
          lappend lines "$scene: no timed enable path"
          continue
        }
        set path [lindex $paths 0]
        lappend lines [format "%s: worst enable setup slack %.1f ps at %s" $scene \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
      if {[info exists ::stage_modes]} {
        set_mode [lindex $::stage_modes 0]
      }
    }
  }
  set stream [open $::report_dir/${stage}_clock_gates.rpt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}
