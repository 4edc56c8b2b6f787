# Winterset-TXP sign-off configuration, release 1.8

include = "signoff/txp.limits.toml"
design = "mend/design.json"

# Build products: the mended source laid out afresh on the place of releases 1.3 and 1.5 to 1.7
[files]
synth = "build/txp/synth/txp.v"
def = "build/txp/hold_eco/txp.def"
gds = "build/txp/finish/txp.gds"

# Drop-in proof against the routed release 1.3, rebuilt at its release commit: ports, pins,
# pin order, outline, and the M9 supply straps, which hold the supply pins and the bumps' feed points
[frozen]
start = "build/reference/build/eco2/fill/txp.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "release 1.8 takes the place on the chip of release 1.7, which took that of releases 1.6, 1.5 and 1.3, as the 1.125 GHz product, so its outline, ports, pins and M9 supply straps stay as in 1.3"

# Modes, at the core period in ps, from which the constraints halve the crossing bounds
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "888.9" }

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
sources.VDD = [["M9", 12.960, 4.500], ["M9", 12.960, 8.500], ["M9", 12.960, 12.500], ["M9", 12.960, 16.500], ["M9", 12.960, 20.500], ["M9", 61.560, 4.500], ["M9", 61.560, 8.500], ["M9", 61.560, 12.500], ["M9", 61.560, 16.500], ["M9", 61.560, 20.500], ["M9", 110.160, 4.500], ["M9", 110.160, 8.500], ["M9", 110.160, 12.500], ["M9", 110.160, 16.500], ["M9", 110.160, 20.500], ["M9", 164.160, 4.500], ["M9", 164.160, 8.500], ["M9", 164.160, 12.500], ["M9", 164.160, 16.500], ["M9", 164.160, 20.500], ["M9", 212.760, 4.500], ["M9", 212.760, 8.500], ["M9", 212.760, 12.500], ["M9", 212.760, 16.500], ["M9", 212.760, 20.500], ["M9", 261.360, 4.500], ["M9", 261.360, 8.500], ["M9", 261.360, 12.500], ["M9", 261.360, 16.500], ["M9", 261.360, 20.500], ["M9", 12.960, 54.500], ["M9", 12.960, 58.500], ["M9", 12.960, 62.500], ["M9", 12.960, 66.500], ["M9", 12.960, 70.500], ["M9", 61.560, 54.500], ["M9", 61.560, 58.500], ["M9", 61.560, 62.500], ["M9", 61.560, 66.500], ["M9", 61.560, 70.500], ["M9", 110.160, 54.500], ["M9", 110.160, 58.500], ["M9", 110.160, 62.500], ["M9", 110.160, 66.500], ["M9", 110.160, 70.500], ["M9", 164.160, 54.500], ["M9", 164.160, 58.500], ["M9", 164.160, 62.500], ["M9", 164.160, 66.500], ["M9", 164.160, 70.500], ["M9", 212.760, 54.500], ["M9", 212.760, 58.500], ["M9", 212.760, 62.500], ["M9", 212.760, 66.500], ["M9", 212.760, 70.500], ["M9", 261.360, 54.500], ["M9", 261.360, 58.500], ["M9", 261.360, 62.500], ["M9", 261.360, 66.500], ["M9", 261.360, 70.500], ["M9", 12.960, 104.500], ["M9", 12.960, 108.500], ["M9", 12.960, 112.500], ["M9", 12.960, 116.500], ["M9", 12.960, 120.500], ["M9", 61.560, 104.500], ["M9", 61.560, 108.500], ["M9", 61.560, 112.500], ["M9", 61.560, 116.500], ["M9", 61.560, 120.500], ["M9", 110.160, 104.500], ["M9", 110.160, 108.500], ["M9", 110.160, 112.500], ["M9", 110.160, 116.500], ["M9", 110.160, 120.500], ["M9", 164.160, 104.500], ["M9", 164.160, 108.500], ["M9", 164.160, 112.500], ["M9", 164.160, 116.500], ["M9", 164.160, 120.500], ["M9", 212.760, 104.500], ["M9", 212.760, 108.500], ["M9", 212.760, 112.500], ["M9", 212.760, 116.500], ["M9", 212.760, 120.500], ["M9", 261.360, 104.500], ["M9", 261.360, 108.500], ["M9", 261.360, 112.500], ["M9", 261.360, 116.500], ["M9", 261.360, 120.500], ["M9", 12.960, 154.500], ["M9", 12.960, 158.500], ["M9", 12.960, 162.500], ["M9", 12.960, 166.500], ["M9", 12.960, 170.500], ["M9", 61.560, 154.500], ["M9", 61.560, 158.500], ["M9", 61.560, 162.500], ["M9", 61.560, 166.500], ["M9", 61.560, 170.500], ["M9", 110.160, 154.500], ["M9", 110.160, 158.500], ["M9", 110.160, 162.500], ["M9", 110.160, 166.500], ["M9", 110.160, 170.500], ["M9", 164.160, 154.500], ["M9", 164.160, 158.500], ["M9", 164.160, 162.500], ["M9", 164.160, 166.500], ["M9", 164.160, 170.500], ["M9", 212.760, 154.500], ["M9", 212.760, 158.500], ["M9", 212.760, 162.500], ["M9", 212.760, 166.500], ["M9", 212.760, 170.500], ["M9", 261.360, 154.500], ["M9", 261.360, 158.500], ["M9", 261.360, 162.500], ["M9", 261.360, 166.500], ["M9", 261.360, 170.500]]
sources.VSS = [["M9", 37.260, 29.500], ["M9", 37.260, 33.500], ["M9", 37.260, 37.500], ["M9", 37.260, 41.500], ["M9", 37.260, 45.500], ["M9", 85.860, 29.500], ["M9", 85.860, 33.500], ["M9", 85.860, 37.500], ["M9", 85.860, 41.500], ["M9", 85.860, 45.500], ["M9", 139.860, 29.500], ["M9", 139.860, 33.500], ["M9", 139.860, 37.500], ["M9", 139.860, 41.500], ["M9", 139.860, 45.500], ["M9", 188.460, 29.500], ["M9", 188.460, 33.500], ["M9", 188.460, 37.500], ["M9", 188.460, 41.500], ["M9", 188.460, 45.500], ["M9", 237.060, 29.500], ["M9", 237.060, 33.500], ["M9", 237.060, 37.500], ["M9", 237.060, 41.500], ["M9", 237.060, 45.500], ["M9", 285.660, 29.500], ["M9", 285.660, 33.500], ["M9", 285.660, 37.500], ["M9", 285.660, 41.500], ["M9", 285.660, 45.500], ["M9", 37.260, 79.500], ["M9", 37.260, 83.500], ["M9", 37.260, 87.500], ["M9", 37.260, 91.500], ["M9", 37.260, 95.500], ["M9", 85.860, 79.500], ["M9", 85.860, 83.500], ["M9", 85.860, 87.500], ["M9", 85.860, 91.500], ["M9", 85.860, 95.500], ["M9", 139.860, 79.500], ["M9", 139.860, 83.500], ["M9", 139.860, 87.500], ["M9", 139.860, 91.500], ["M9", 139.860, 95.500], ["M9", 188.460, 79.500], ["M9", 188.460, 83.500], ["M9", 188.460, 87.500], ["M9", 188.460, 91.500], ["M9", 188.460, 95.500], ["M9", 237.060, 79.500], ["M9", 237.060, 83.500], ["M9", 237.060, 87.500], ["M9", 237.060, 91.500], ["M9", 237.060, 95.500], ["M9", 285.660, 79.500], ["M9", 285.660, 83.500], ["M9", 285.660, 87.500], ["M9", 285.660, 91.500], ["M9", 285.660, 95.500], ["M9", 37.260, 129.500], ["M9", 37.260, 133.500], ["M9", 37.260, 137.500], ["M9", 37.260, 141.500], ["M9", 37.260, 145.500], ["M9", 85.860, 129.500], ["M9", 85.860, 133.500], ["M9", 85.860, 137.500], ["M9", 85.860, 141.500], ["M9", 85.860, 145.500], ["M9", 139.860, 129.500], ["M9", 139.860, 133.500], ["M9", 139.860, 137.500], ["M9", 139.860, 141.500], ["M9", 139.860, 145.500], ["M9", 188.460, 129.500], ["M9", 188.460, 133.500], ["M9", 188.460, 137.500], ["M9", 188.460, 141.500], ["M9", 188.460, 145.500], ["M9", 237.060, 129.500], ["M9", 237.060, 133.500], ["M9", 237.060, 137.500], ["M9", 237.060, 141.500], ["M9", 237.060, 145.500], ["M9", 285.660, 129.500], ["M9", 285.660, 133.500], ["M9", 285.660, 137.500], ["M9", 285.660, 141.500], ["M9", 285.660, 145.500], ["M9", 37.260, 176.249], ["M9", 37.260, 180.249], ["M9", 37.260, 184.249], ["M9", 37.260, 188.249], ["M9", 37.260, 192.249], ["M9", 85.860, 176.249], ["M9", 85.860, 180.249], ["M9", 85.860, 184.249], ["M9", 85.860, 188.249], ["M9", 85.860, 192.249], ["M9", 139.860, 176.249], ["M9", 139.860, 180.249], ["M9", 139.860, 184.249], ["M9", 139.860, 188.249], ["M9", 139.860, 192.249], ["M9", 188.460, 176.249], ["M9", 188.460, 180.249], ["M9", 188.460, 184.249], ["M9", 188.460, 188.249], ["M9", 188.460, 192.249], ["M9", 237.060, 176.249], ["M9", 237.060, 180.249], ["M9", 237.060, 184.249], ["M9", 237.060, 188.249], ["M9", 237.060, 192.249], ["M9", 285.660, 176.249], ["M9", 285.660, 180.249], ["M9", 285.660, 184.249], ["M9", 285.660, 188.249], ["M9", 285.660, 192.249]]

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
scheme = "reset"
from = ["u_rst_mac.stage2_q"]
reason = "the MAC domain's synchronized reset, a flop that rises at MAC edge A+1, goes through each egress crossing's two-flop sync_cell beside the flush flag, so that the core takes a MAC reset a MAC cycle before the flag would tell it"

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
