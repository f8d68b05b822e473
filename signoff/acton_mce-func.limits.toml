# IR drop in functional mode, SRAMs at full rate
# Sign-off adds these figures to each SRAM's own Liberty power at the
# workload (1.274, 1.264, 1.242 and 0.270 mW), so each is the full-rate
# power of 4.0, 2.5, 1.5 and 0.6 mW less that share.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 2.726
macro_mw.fakeram_256x64 = 1.236
macro_mw.fakeram7_256x34 = 0.258
macro_mw.fakeram7_64x28 = 0.330
