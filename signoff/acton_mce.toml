# ACTON-MCE sign-off
include = [
  "signoff/acton_mce.limits.toml",
  "signoff/acton_mce-$ir.limits.toml",
  "signoff/power-$ir.toml",
  "signoff/bumps.toml",
]
name = "acton_mce-$ir"
design = "design.json"

# The routed timing audit goes port by port over 2,362 ports. At the slow
# corner it took 83 minutes in func and is on course for about three hours in
# shift, where every port is timed against four clocks.
patience = 4

# The tester drives the shift clocks 2.5 ns apart from one time base
related_clocks = [["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]]

# Functional or scan shift case for power and IR drop
[vars]
ir = "func"

[files]
synth = "build/syn/acton_mce.v"
def = "build/pnr/10_final.def"
gds = "build/pnr/10_final.gds"

# Capture is timed in func
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit SRAMs with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]

# Scan stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the shift-clock multiplexers are inserted after the floorplan and stitched after global placement"

# AHB-Lite inputs that the register slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "every access is one word, so burst type, protection and lock change no response; NONSEQ and SEQ (htrans[1] high) are served alike, and IDLE and BUSY (htrans[1] low) are ignored alike"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and taken into the core clock by a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer stages are scan flops that take the chain, not rst_n, while scan_en is high"

# Register access handshake between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_fabric.request$*"]
modes = ["func"]
reason = "four-phase request, two stages into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.acknowledge$*", "u_regs.u_core.core_ready_level$*", "u_regs.u_core.irq_level$*"]
modes = ["func"]
reason = "four-phase acknowledge, core-ready level and interrupt level, two stages each into the fabric clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fabric.request_index*", "u_regs.u_fabric.request_write*", "u_regs.u_fabric.request_wdata*"]
modes = ["func"]
reason = "address and write data held while the request is high; the core takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.response_rdata*", "u_regs.u_core.response_error*"]
modes = ["func"]
reason = "read data and error held while the acknowledge is high; the fabric side takes them after the synchronized acknowledge"

# Bump feed points, generated from the power grid's bump list
[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/pnr/power_sources.toml"
