# Hand-off constraints check

set stage_corners [list $::env(CHECK_CORNER)]
source flow/lib/setup.tcl
set_thread_count $::env(VIEW_THREADS)
set sdc $::env(CHECK_SDC)
set failures {}

# Read the routed netlist as the top does
read_verilog $::env(CHECK_NETLIST)
link_design $design

# Refuse procedures that only the sign-off installation provides
set stream [open $sdc]
set sdc_text [string map [list "\\\n" " "] [read $stream]]
close $stream
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival} $line]} {
    lappend failures "needs the sign-off procedures: [string range $line 0 120]"
  }
}

# Read the constraints and catch every error and unmatched name
puts "Reading $sdc at the $::env(CHECK_CORNER) corner"
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set read_text [sta::redirect_string_end]
puts $read_text
if {$read_error} {
  lappend failures "read: $message"
}
foreach line [split $read_text \n] {
  if {[regexp -nocase {^(warning|error)|not found|no such|matches nothing|unknown} $line]} {
    lappend failures "read: $line"
  }
}

# Find the ports that the constraints bound without a clock
set bounded {}
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_max_delay\s.*-from\s+(.*)} $line -> from]} {
    foreach {- port} [regexp -all -inline {get_ports \{?([^\]\}]+)\}?\]} $from] {
      lappend bounded $port
    }
  }
}
set scan_held [regexp -line {^\s*set_case_analysis 0 \[get_ports \{?scan_en\}?\]} $sdc_text]

# Find the input port behind a pin, through buffers and inverters
proc input_port_behind {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
      return [get_full_name [lindex $ports 0]]
    }
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_property [get_property [lindex $drivers 0] instance] ref_name]
    if {![regexp {^(BUF|INV)} $cell]} {
      return ""
    }
    set input [get_pins -of_objects [get_property [lindex $drivers 0] instance] -filter "direction == input"]
    set net [get_nets -of_objects $input]
  }
  return ""
}

# Find endpoints without a constraint
# Three kinds are untimed on purpose. An input port that the logic does not
# read ends there, a scan input has no check while scan_en is held low, and an
# input bounded by set_max_delay without a clock has no setup check at the
# synchronizer or flop it reaches.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set accepted {unused 0 scan 0 bounded 0}
set in_list 0
foreach line [split $setup_text \n] {
  if {[regexp {unconstrained endpoint} $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]] == 0} {
      dict incr accepted unused
    } elseif {$pin ne "" && [get_property $pin lib_pin_name] eq "SI" && $scan_held} {
      dict incr accepted scan
    } elseif {$pin ne "" && [input_port_behind $pin] in $bounded} {
      dict incr accepted bounded
    } else {
      lappend failures "unconstrained endpoint: $name"
    }
    continue
  }
  set in_list 0
  if {[regexp {^Warning|^Error} $line]} {
    lappend failures "setup: $line"
  }
}
puts "Untimed on purpose: [dict get $accepted unused] unread input ports, [dict get $accepted scan] scan inputs with scan_en held low,\
  [dict get $accepted bounded] endpoints of inputs bounded without a clock"

# Report the verdict
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "view constraints: FAIL ([llength $failures] items) $sdc at the $::env(CHECK_CORNER) corner"
  exit 1
}
puts "view constraints: PASS $sdc at the $::env(CHECK_CORNER) corner"
