# Placed design checks

source flow/lib/setup.tcl
set database $::env(CHECK_DB)
set sdc $::env(SDC)
set failures {}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints and catch names that match nothing
# Each mode's file is read alone, so every warning it gives is its own.
puts "Reading $sdc"
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
if {$read_error} {
  lappend failures "constraints: $message"
}
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {not found|no such|matches nothing|unknown} $line]} {
    lappend failures "constraints: $line"
  }
}

# Find unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
puts $setup_text

# Accept two kinds of endpoint that the constraints leave untimed on purpose
# A scan input has no check while scan_en is held low by case analysis, and
# an asynchronous input port is bounded by set_max_delay with no clock, which
# the timer counts as no constraint at the synchronizer's first stage.
set sdc_lines [split [read [open $sdc]] \n]
set scan_held [expr {[lsearch -regexp $sdc_lines {set_case_analysis 0 \[get_ports scan_en\]}] >= 0}]
set bounded_inputs {}
foreach line $sdc_lines {
  if {[regexp {^\s*set_max_delay .*-from \[get_ports (\w+)\]} $line -> port]} {
    lappend bounded_inputs $port
  }
}
set block [ord::get_db_block]
set accepted {scan 0 asynchronous 0}

# Find the input port behind a net, through port buffers and inverters
proc input_port_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
set in_list 0
foreach line [split $setup_text \n] {
  if {[regexp {unconstrained endpoint} $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^\s+(\S+)/(\w+)$} $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    set driver_port ""
    if {$inst ne "NULL"} {
      set driver_port [input_port_behind [[$inst findITerm $pin_name] getNet]]
    }
    if {$pin_name eq "SI" && $scan_held} {
      dict incr accepted scan
    } elseif {$driver_port ne "" && $driver_port in $bounded_inputs} {
      dict incr accepted asynchronous
    } else {
      lappend failures "unconstrained endpoint: $inst_name/$pin_name"
    }
    continue
  }
  set in_list 0
  if {[regexp {^Warning|^Error} $line]} {
    lappend failures "timing setup: $line"
  }
}
puts "Accepted untimed endpoints: [dict get $accepted scan] scan inputs with scan_en held low, [dict get $accepted asynchronous] bounded asynchronous inputs"

# Check macros and cells for legal places
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name: not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
}
sta::redirect_string_begin
set placement_error [catch {check_placement -verbose} message]
set placement_text [sta::redirect_string_end]
puts $placement_text
if {$placement_error} {
  lappend failures "placement: $message"
}

# Check every supply pin for a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# Report the verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "placed design check: FAIL ([llength $failures] items, $open_supplies open supply pins) on $database with $sdc"
  exit 1
}
puts "placed design check: PASS on $database with $sdc"
