# IR drop in functional mode, SRAMs at full rate
[power]
mode = "func"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram7_64x28 = 0.6
