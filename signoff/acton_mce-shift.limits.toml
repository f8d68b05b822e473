# IR drop in scan shift, SRAMs idle
# The specification allows each SRAM 0.05 mW in shift. Sign-off counts each
# SRAM's own Liberty power at the shift workload (about 0.13 mW, its
# leakage), which already exceeds that, and adds nothing to it: no macro_mw
# is given, since the command takes only a figure above zero. The shift
# analysis therefore counts more SRAM power than specified.
[power]
mode = "shift"
