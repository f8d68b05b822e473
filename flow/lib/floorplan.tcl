# Floorplan stage

source flow/lib/setup.tcl
load_stage $::env(NETLIST)

# Outline, notch, macros and pins
source flow/$design/floorplan.tcl

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the floorplan
report_design_area

save_stage 1_floorplan
