# Winterset-TXP sign-off configuration

include = "signoff/txp.limits.toml"
design = "design.json"

# Build products
[files]
synth = "build/txp/synth/txp.v"
def = "build/txp/route/txp.def"
gds = "build/txp/finish/txp.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and chains are stitched after global placement"

# Tester budgets in shift, a fifth of the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Bump feeds for the drop analysis: each rail's own array 50 um apart, VDD and VSS
# half a pitch apart, five points along the 16 um of M9 strap under each bump.
# Written by flow/drop.tcl (make drop); write them again when the outline changes.
[power]
sources.VDD = [["M9", 23.760, 4.500], ["M9", 23.760, 8.500], ["M9", 23.760, 12.500], ["M9", 23.760, 16.500], ["M9", 23.760, 20.500], ["M9", 66.960, 4.500], ["M9", 66.960, 8.500], ["M9", 66.960, 12.500], ["M9", 66.960, 16.500], ["M9", 66.960, 20.500], ["M9", 110.160, 4.500], ["M9", 110.160, 8.500], ["M9", 110.160, 12.500], ["M9", 110.160, 16.500], ["M9", 110.160, 20.500], ["M9", 153.360, 4.500], ["M9", 153.360, 8.500], ["M9", 153.360, 12.500], ["M9", 153.360, 16.500], ["M9", 153.360, 20.500], ["M9", 218.160, 4.500], ["M9", 218.160, 8.500], ["M9", 218.160, 12.500], ["M9", 218.160, 16.500], ["M9", 218.160, 20.500], ["M9", 261.360, 4.500], ["M9", 261.360, 8.500], ["M9", 261.360, 12.500], ["M9", 261.360, 16.500], ["M9", 261.360, 20.500], ["M9", 23.760, 54.500], ["M9", 23.760, 58.500], ["M9", 23.760, 62.500], ["M9", 23.760, 66.500], ["M9", 23.760, 70.500], ["M9", 66.960, 54.500], ["M9", 66.960, 58.500], ["M9", 66.960, 62.500], ["M9", 66.960, 66.500], ["M9", 66.960, 70.500], ["M9", 110.160, 54.500], ["M9", 110.160, 58.500], ["M9", 110.160, 62.500], ["M9", 110.160, 66.500], ["M9", 110.160, 70.500], ["M9", 153.360, 54.500], ["M9", 153.360, 58.500], ["M9", 153.360, 62.500], ["M9", 153.360, 66.500], ["M9", 153.360, 70.500], ["M9", 218.160, 54.500], ["M9", 218.160, 58.500], ["M9", 218.160, 62.500], ["M9", 218.160, 66.500], ["M9", 218.160, 70.500], ["M9", 261.360, 54.500], ["M9", 261.360, 58.500], ["M9", 261.360, 62.500], ["M9", 261.360, 66.500], ["M9", 261.360, 70.500], ["M9", 23.760, 104.500], ["M9", 23.760, 108.500], ["M9", 23.760, 112.500], ["M9", 23.760, 116.500], ["M9", 23.760, 120.500], ["M9", 66.960, 104.500], ["M9", 66.960, 108.500], ["M9", 66.960, 112.500], ["M9", 66.960, 116.500], ["M9", 66.960, 120.500], ["M9", 110.160, 104.500], ["M9", 110.160, 108.500], ["M9", 110.160, 112.500], ["M9", 110.160, 116.500], ["M9", 110.160, 120.500], ["M9", 153.360, 104.500], ["M9", 153.360, 108.500], ["M9", 153.360, 112.500], ["M9", 153.360, 116.500], ["M9", 153.360, 120.500], ["M9", 218.160, 104.500], ["M9", 218.160, 108.500], ["M9", 218.160, 112.500], ["M9", 218.160, 116.500], ["M9", 218.160, 120.500], ["M9", 261.360, 104.500], ["M9", 261.360, 108.500], ["M9", 261.360, 112.500], ["M9", 261.360, 116.500], ["M9", 261.360, 120.500], ["M9", 23.760, 154.500], ["M9", 23.760, 158.500], ["M9", 23.760, 162.500], ["M9", 23.760, 166.500], ["M9", 23.760, 170.500], ["M9", 66.960, 154.500], ["M9", 66.960, 158.500], ["M9", 66.960, 162.500], ["M9", 66.960, 166.500], ["M9", 66.960, 170.500], ["M9", 110.160, 154.500], ["M9", 110.160, 158.500], ["M9", 110.160, 162.500], ["M9", 110.160, 166.500], ["M9", 110.160, 170.500], ["M9", 153.360, 154.500], ["M9", 153.360, 158.500], ["M9", 153.360, 162.500], ["M9", 153.360, 166.500], ["M9", 153.360, 170.500], ["M9", 218.160, 154.500], ["M9", 218.160, 158.500], ["M9", 218.160, 162.500], ["M9", 218.160, 166.500], ["M9", 218.160, 170.500], ["M9", 261.360, 154.500], ["M9", 261.360, 158.500], ["M9", 261.360, 162.500], ["M9", 261.360, 166.500], ["M9", 261.360, 170.500]]
sources.VSS = [["M9", 34.560, 29.500], ["M9", 34.560, 33.500], ["M9", 34.560, 37.500], ["M9", 34.560, 41.500], ["M9", 34.560, 45.500], ["M9", 77.760, 29.500], ["M9", 77.760, 33.500], ["M9", 77.760, 37.500], ["M9", 77.760, 41.500], ["M9", 77.760, 45.500], ["M9", 142.560, 29.500], ["M9", 142.560, 33.500], ["M9", 142.560, 37.500], ["M9", 142.560, 41.500], ["M9", 142.560, 45.500], ["M9", 185.760, 29.500], ["M9", 185.760, 33.500], ["M9", 185.760, 37.500], ["M9", 185.760, 41.500], ["M9", 185.760, 45.500], ["M9", 228.960, 29.500], ["M9", 228.960, 33.500], ["M9", 228.960, 37.500], ["M9", 228.960, 41.500], ["M9", 228.960, 45.500], ["M9", 293.760, 29.500], ["M9", 293.760, 33.500], ["M9", 293.760, 37.500], ["M9", 293.760, 41.500], ["M9", 293.760, 45.500], ["M9", 34.560, 79.500], ["M9", 34.560, 83.500], ["M9", 34.560, 87.500], ["M9", 34.560, 91.500], ["M9", 34.560, 95.500], ["M9", 77.760, 79.500], ["M9", 77.760, 83.500], ["M9", 77.760, 87.500], ["M9", 77.760, 91.500], ["M9", 77.760, 95.500], ["M9", 142.560, 79.500], ["M9", 142.560, 83.500], ["M9", 142.560, 87.500], ["M9", 142.560, 91.500], ["M9", 142.560, 95.500], ["M9", 185.760, 79.500], ["M9", 185.760, 83.500], ["M9", 185.760, 87.500], ["M9", 185.760, 91.500], ["M9", 185.760, 95.500], ["M9", 228.960, 79.500], ["M9", 228.960, 83.500], ["M9", 228.960, 87.500], ["M9", 228.960, 91.500], ["M9", 228.960, 95.500], ["M9", 293.760, 79.500], ["M9", 293.760, 83.500], ["M9", 293.760, 87.500], ["M9", 293.760, 91.500], ["M9", 293.760, 95.500], ["M9", 34.560, 129.500], ["M9", 34.560, 133.500], ["M9", 34.560, 137.500], ["M9", 34.560, 141.500], ["M9", 34.560, 145.500], ["M9", 77.760, 129.500], ["M9", 77.760, 133.500], ["M9", 77.760, 137.500], ["M9", 77.760, 141.500], ["M9", 77.760, 145.500], ["M9", 142.560, 129.500], ["M9", 142.560, 133.500], ["M9", 142.560, 137.500], ["M9", 142.560, 141.500], ["M9", 142.560, 145.500], ["M9", 185.760, 129.500], ["M9", 185.760, 133.500], ["M9", 185.760, 137.500], ["M9", 185.760, 141.500], ["M9", 185.760, 145.500], ["M9", 228.960, 129.500], ["M9", 228.960, 133.500], ["M9", 228.960, 137.500], ["M9", 228.960, 141.500], ["M9", 228.960, 145.500], ["M9", 293.760, 129.500], ["M9", 293.760, 133.500], ["M9", 293.760, 137.500], ["M9", 293.760, 141.500], ["M9", 293.760, 145.500], ["M9", 34.560, 176.249], ["M9", 34.560, 180.249], ["M9", 34.560, 184.249], ["M9", 34.560, 188.249], ["M9", 34.560, 192.249], ["M9", 77.760, 176.249], ["M9", 77.760, 180.249], ["M9", 77.760, 184.249], ["M9", 77.760, 188.249], ["M9", 77.760, 192.249], ["M9", 142.560, 176.249], ["M9", 142.560, 180.249], ["M9", 142.560, 184.249], ["M9", 142.560, 188.249], ["M9", 142.560, 192.249], ["M9", 185.760, 176.249], ["M9", 185.760, 180.249], ["M9", 185.760, 184.249], ["M9", 185.760, 188.249], ["M9", 185.760, 192.249], ["M9", 228.960, 176.249], ["M9", 228.960, 180.249], ["M9", 228.960, 184.249], ["M9", 228.960, 188.249], ["M9", 228.960, 192.249], ["M9", 293.760, 176.249], ["M9", 293.760, 180.249], ["M9", 293.760, 184.249], ["M9", 293.760, 188.249], ["M9", 293.760, 192.249]]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching places at each hop between clock domains, transparent while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the register block takes every access as a 32-bit word access at haddr[11:2], as the register map states, so sizes, bursts, protection, the byte address bits and the SEQ/NONSEQ distinction are not needed"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_egress.sent_gray_q", "g_port[*].u_egress.wr_gray_q", "g_port[*].u_egress.u_rd_control.flush_q", "g_port[*].u_egress.u_wr_control.flush_q", "u_host_req.rd_gray_q", "u_host_req.wr_gray_q", "u_host_req.u_rd_control.flush_q", "u_host_req.u_wr_control.flush_q", "u_host_rx.rd_gray_q", "u_host_rx.wr_gray_q", "u_host_rx.u_rd_control.flush_q", "u_host_rx.u_wr_control.flush_q", "u_host_rx.core_down_q", "u_host_rx.host_down_q", "u_regs.req_q", "u_regs.ack_q", "u_regs.core_down_q"]
reason = "Gray-coded crossing pointers, the crossings' flush flags, the domains' reset status and the register handshake's level request and acknowledge, each into a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1_q"]
reason = "outside reset port, synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
to = ["u_rst_host.stage1_q"]
reason = "outside reset port, synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_mac_n"]
to = ["u_rst_mac.stage1_q"]
reason = "outside reset port, synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_ahb_n"]
to = ["u_rst_ahb.stage1_q"]
reason = "outside reset port, synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_host_rx.core_reset_q"]
reason = "the core domain's reset, registered, tells the host side through a two-flop sync_cell to count the completions still owed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.addr_q", "u_regs.write_q", "u_regs.wdata_q"]
to = ["u_regs.access_addr_q", "u_regs.access_write_q", "u_regs.access_wdata_q"]
reason = "access held stable on the AHB side while the level request is up, and the core takes it once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
to = ["u_regs.hrdata_q"]
reason = "read data held stable on the core side while the acknowledge is up, and the AHB side takes it once the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_host_req.entry_q"]
to = ["u_host_req.tdata_q"]
reason = "request entries in flops, written by the core before its Gray write pointer moves and read by the host side at the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_egress.control_q"]
to = ["g_port[*].u_egress.fetched_control_q"]
reason = "control bits of the egress words in flops, written by the core before its Gray write pointer moves and read by the MAC side at the synchronized pointer"
