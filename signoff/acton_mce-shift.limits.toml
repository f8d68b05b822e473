# IR drop in scan shift, SRAMs idle
[power]
mode = "shift"
macro_mw.fakeram_256x128 = 0.05
macro_mw.fakeram_256x64 = 0.05
macro_mw.fakeram7_256x34 = 0.05
macro_mw.fakeram7_64x28 = 0.05
