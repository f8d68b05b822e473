# Clock tree skew and insertion delay

set corner $::env(CLOCK_TREE_CORNER)
set layout_def $::env(CLOCK_TREE_DEF)
set report_file $::env(CLOCK_TREE_REPORT)
set modes [list shift $::env(SHIFT_SDC) func $::env(SDC)]

proc say {text} {
  puts "clock tree: $text"
}

proc fail {text} {
  say "FAIL $text"
  exit 1
}

# Check the inputs before loading anything
foreach path [list $layout_def $::env(SHIFT_SDC) $::env(SDC)] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

# Read the cells of one corner and the layout
set stage_corners [list $corner]
source flow/lib/setup.tcl
source flow/$design/scan.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
say "reading $layout_def at the $corner corner"
read_def $layout_def

# Take wires from the extraction, or estimate them from placement
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  if {![file isfile $::env(CLOCK_TREE_SPEF)]} {
    fail "no file $::env(CLOCK_TREE_SPEF)"
  }
  read_spef $::env(CLOCK_TREE_SPEF)
  set wires "extracted from $::env(CLOCK_TREE_SPEF)"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set wires "estimated from placement"
}
say "wires $wires"

# Find the clock pins of registers and macros
set sinks [get_pins -hierarchical -filter "is_register_clock==1" *]
if {[llength $sinks] == 0} {
  fail "no register clock pins in $layout_def"
}
say "[llength $sinks] register and macro clock pins"

# Measure every sink in each mode
# Each sink's group is the shift clock that reaches it in shift mode, so
# shift is measured first.
array set group_of {}
set lines {}
set extremes {}
foreach {mode sdc} $modes {
  set clocks [all_clocks]
  if {[llength $clocks]} {
    delete_clock $clocks
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[llength [all_clocks]] == 0} {
    fail "$sdc defines no clocks"
  }

  # Take each clock's edge at its port as the origin
  array unset origin
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    set origin($name) [get_property $source arrival_max_rise]
  }

  # Collect the late arrival of the rising edge at each sink
  array unset latency
  array unset early_latency
  array unset sink_names
  set unclocked {}
  foreach pin $sinks {
    set pin_name [get_full_name $pin]
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $pin_clocks] == 0} {
      lappend unclocked $pin_name
      continue
    }
    if {[llength $pin_clocks] > 1} {
      fail "$mode: $pin_name is reached by [join $pin_clocks {, }]"
    }
    set clock [lindex $pin_clocks 0]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach arrival [list $late $early] {
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        fail "$mode: no arrival of $clock at $pin_name ($arrival)"
      }
    }
    set keys [list $clock]
    if {$mode eq "shift"} {
      set group_of($pin_name) $clock
    } elseif {[info exists group_of($pin_name)]} {
      lappend keys $clock,$group_of($pin_name)
    } else {
      fail "$mode: $pin_name has no shift group"
    }
    foreach key $keys {
      lappend latency($key) [expr {$late - $origin($clock)}]
      lappend early_latency($key) [expr {$early - $origin($clock)}]
      lappend sink_names($key) $pin_name
    }
  }
  if {[llength $unclocked]} {
    fail "$mode: [llength $unclocked] sinks reached by no clock, first [lrange $unclocked 0 4]"
  }

  # Expect the shift clocks in shift and the functional ones otherwise
  set expected [expr {$mode eq "shift" ? $scan_shift_clocks : $scan_functional_clocks}]
  foreach clock $expected {
    if {![info exists latency($clock)]} {
      fail "$mode: clock $clock reaches no register"
    }
  }

  # Sum up each clock, and each group within a functional clock
  foreach clock [lsort [array names origin]] {
    if {![info exists latency($clock)]} {
      continue
    }
    set keys [list $clock]
    if {$mode ne "shift"} {
      foreach key [lsort [array names latency $clock,*]] {
        lappend keys $key
      }
    }
    foreach key $keys {
      set values [lsort -real $latency($key)]
      set count [llength $values]
      set low [lindex $values 0]
      set high [lindex $values end]
      set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
      set earliest [tcl::mathfunc::min {*}$early_latency($key)]
      set scope [expr {[string match *,* $key] ? "group [lindex [split $key ,] 1]" : "all sinks"}]
      if {$mode eq "shift"} {
        set scope "group $clock"
      }
      lappend lines [format "%-6s %-6s %-10s %-16s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" \
        $corner $mode [lindex [split $key ,] 0] $scope $count $low $mean $high [expr {$high - $low}] \
        $earliest [expr {$high - $earliest}]]

      # Name the sinks that set the skew
      set first [lsearch -exact -real $latency($key) $low]
      set last [lsearch -exact -real $latency($key) $high]
      lappend extremes [format "%-6s %-6s %-10s %-16s %9.1f %s" $corner $mode [lindex [split $key ,] 0] $scope \
        $low [lindex $sink_names($key) $first]]
      lappend extremes [format "%-6s %-6s %-10s %-16s %9.1f %s" $corner $mode [lindex [split $key ,] 0] $scope \
        $high [lindex $sink_names($key) $last]]
    }
  }
  say "$mode measured"
}

# Write the table
set header [format "%-6s %-6s %-10s %-16s %7s %9s %9s %9s %9s %9s %9s" \
  corner mode clock scope sinks min_ps mean_ps max_ps skew_ps early_ps ocv_skew_ps]
set stream [open $report_file w]
puts $stream "# Arrival of the rising edge at register and macro clock pins, from the clock port"
puts $stream "# min, mean, max and skew from late arrivals, early and ocv_skew from the early arrival"
puts $stream "# Layout $layout_def, wires $wires"
puts $stream $header
puts $stream [join $lines \n]
puts $stream ""
puts $stream "# Earliest and latest sink of each row, late arrival in ps"
puts $stream [join $extremes \n]
close $stream
puts $header
puts [join $lines \n]
say "PASS figures of [llength $lines] clocks and groups written to $report_file"
exit 0
