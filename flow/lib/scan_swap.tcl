# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}

# Pick every flop and its scan twin
set swaps {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    lappend swaps $inst SDFHx${size}_ASAP7_75t_$vt 0
  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    lappend swaps $inst SDFHx4_ASAP7_75t_$vt 1
  } else {
    utl::error FLW 801 "scan swap: $master_name ([$inst getName]) has no scan twin; the kit's scan flops have neither an asynchronous reset nor a falling edge"
  }
}
puts "scan swap: [expr {[llength $swaps] / 3}] flops"

# Swap each flop, keeping its name, place and nets
set inverter_master [$db findMaster $scan_inverter_cell]
array set swapped {}
foreach {inst twin restore_q} $swaps {
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    utl::error FLW 802 "scan swap: $twin is not loaded"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_flop setPlacementStatus $status
  }
  foreach {pin net} $nets {
    if {$pin eq "Q"} {
      continue
    }
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net

  # Restore Q behind an inverter, because SDFH has only QN
  if {$restore_q && [dict exists $nets Q]} {
    set qn [odb::dbNet_create $block "${name}_qn"]
    [$scan_flop findITerm QN] connect $qn
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q_inverter"]
    [$inverter findITerm A] connect $qn
    [$inverter findITerm Y] connect [dict get $nets Q]
  }
  incr swapped($twin)
}

# Report the cells used
foreach twin [lsort [array names swapped]] {
  puts "scan swap: $swapped($twin) $twin"
}
