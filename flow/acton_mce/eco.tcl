# ACTON-MCE ECO settings

# An endpoint fails below these slacks (ps), which repair then aims at.
# Zero judges the routed block as sign-off does.
set eco_setup_target 0
set eco_hold_target 0
if {[info exists ::env(ECO_SETUP_TARGET)]} {
  set eco_setup_target $::env(ECO_SETUP_TARGET)
}
if {[info exists ::env(ECO_HOLD_TARGET)]} {
  set eco_hold_target $::env(ECO_HOLD_TARGET)
}
