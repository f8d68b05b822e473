# ACTON-MCE synthesis

# Take the output folder and any parameter overrides
set out_dir [lindex $argv 0]
set overrides [lrange $argv 1 end]
file mkdir $out_dir
puts "synth: output in $out_dir, overrides {$overrides}"

# Read the slow corner in three thresholds
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Read the SRAMs last, because the first library sets the units
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

# Bar fractional-drive cells, scan flops, latches and the flops without a
# scan twin; the scan stage swaps flops for their twins later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Bar the full adder, which took 150 to 200 ps a stage at the slow corner
# where parity trees of the ECC and the write paths were mapped onto it
set_dont_use FAx1_ASAP7*

# Keep every register of the RTL by name and polarity, so that the sign-off
# checks can pair the netlist with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Rebuild hand-written priority picks and bit chains as trees. As written, the
# round-robin pick of the channel logic missed the clock by 310 ps.
set_design_rules -rebuild {choices chains}

# Use the pinned thread count
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Read the RTL
set parameters {}
foreach override $overrides {
    lappend parameters -parameter $override
}
read_rtl -top acton_mce {*}$parameters [lsort [glob rtl/*.sv]]

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the instantiated clock gates, also any whose enable is constant
set clock_gates [get_cells -hierarchical *.u_icg]
puts "synth: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Build the netlist
synthesize -effort high -stages $out_dir/stages

# Write the netlist and the register record
write_netlist $out_dir/acton_mce.v
write_register_record $out_dir/registers.tsv

# Report cells, area and paths
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 30 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
puts "synth: done"
