include = ["signoff/biberach_sut.limits.toml", "signoff/biberach_sut.sources.toml"]
design = "designs/biberach_sut.json"
patience = 4

[files]
synth = "build/biberach_sut/1_synth.v"
odb = "build/biberach_sut/6_final.odb"
gds = "build/biberach_sut/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/biberach_sut.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/biberach_sut.shift.sdc"]

# Sessions past 255, a run beyond the twelve of the design file
[[extra_bench]]
top = "biberach_sut_tb"
files = ["tb/sut_reference.sv", "tb/biberach_sut_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=session_wrap"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "sut_port"
lef = "build/sut_port/sut_port.lef"
gds = "build/sut_port/6_final.gds"
lib = { slow = "build/sut_port/sut_port_SS.lib", typical = "build/sut_port/sut_port_TT.lib", fast = "build/sut_port/sut_port_FF.lib" }

# The tester drives and samples every pin on the scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Asynchronous inputs, resets and the scan insertion
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "four-phase request from the pins, through sut_sync into clk_fab"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held stable by the four-phase protocol while reg_req is high, and taken only once the synchronized request is seen"

[[crossing]]
scheme = "other"
from = ["rst_fab_n", "rst_tx*_n", "rst_rx*_n"]
to = ["u_port*.rst_fab_n", "u_port*.rst_tx_n", "u_port*.rst_rx_n"]
reason = "each partition releases its resets through its own sut_reset_sync, judged at its own level"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the top's own sut_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_tx*_n"]
to = ["g_tx_reset*u_reset*"]
modes = ["func"]
reason = "each port's transmit reset pin, asserted asynchronously into a sut_reset_sync on clk_fab at the top"

# The asynchronously asserted output of that sut_reset_sync reaches
# g_tx_reset*u_seen, a sut_sync on clk_fab. The sign-off takes the path as
# one of clk_fab, not as a crossing, and failed an entry for it that matched
# no crossing, so none is listed.

[[crossing]]
scheme = "other"
from = ["rst_fab_n", "rst_tx*_n", "rst_rx*_n"]
modes = ["shift"]
reason = "test_mode takes each reset straight from its pin, which the tester drives on the scan clock"

[[crossing]]
scheme = "qualified"
from = ["u_port*.cfg_rdata"]
to = ["reg_rdata"]
reason = "read data is held while reg_ack is high, which the four-phase handshake waits for"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_port*.scan_in"]
reason = "scan hops into each partition's chain, which its scan multiplexers hold off outside shift"

[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan, and the top's flops are stitched after global placement ahead of each partition chain, whose scan_in they rewire; the partition reads scan_in only in shift, which its own equiv and rtl checks prove with scan_en held at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain leaves the top's clock tree for a partition's"
