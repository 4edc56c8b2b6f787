# Winterset-TXP sign-off configuration, ECO 1 on release 1.0

include = "signoff/txp.limits.toml"
design = "eco/design.json"

# Build products
[files]
synth = "build/eco1/synth/txp.v"
def = "build/eco1/fill/txp.def"
gds = "build/eco1/finish/txp.gds"

# The routed release 1.0 database is the start, and only the patch's cells may differ
[frozen]
start = "build/txp/trim/txp.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Exceptions, written by scripts/eco_except from the cone comparison
except = [
  # the 45 clock gates of the held completion entry, which join the core tree
  "eco1_clockgate_*",
  # the 267 registers of the held completion entry (held_valid, held_first, held_last,
  # held_tag, held_data), clocked from the nearest leaf of the core tree or through those gates
  "u_decode.held_*",
  # the 417 gates of the decoder's old cones that drive nothing after the change
  "_066572_",
  "_066573_",
  "_066574_",
  "_067391_",
  "_067400_",
  "_078606_",
  "_078607_",
  "_078611_",
  "_078612_",
  "_078613_",
  "_078614_",
  "_078615_",
  "_078616_",
  "_080030_",
  "_080123_",
  "_080124_",
  "_080144_",
  "_080316_",
  "_080319_",
  "_080320_",
  "_080325_",
  "_080328_",
  "_080331_",
  "_080335_",
  "_080336_",
  "_080337_",
  "_080350_",
  "_083043_",
  "_083940_",
  "_083942_",
  "_087327_",
  "_087329_",
  "_087341_",
  "_087345_",
  "_087347_",
  "_087351_",
  "_087353_",
  "_087355_",
  "_087357_",
  "_087361_",
  "_087363_",
  "_087365_",
  "_087367_",
  "_087371_",
  "_087373_",
  "_087387_",
  "_087389_",
  "_087391_",
  "_087393_",
  "_087395_",
  "_087397_",
  "_087591_",
  "_087593_",
  "_087595_",
  "_087597_",
  "_087599_",
  "_087601_",
  "_087603_",
  "_087605_",
  "_087607_",
  "_087609_",
  "_087611_",
  "_087613_",
  "_087615_",
  "_087617_",
  "_087619_",
  "_087621_",
  "_087625_",
  "_087627_",
  "_087635_",
  "_087675_",
  "_087677_",
  "_087679_",
  "_087681_",
  "_087683_",
  "_087685_",
  "_087691_",
  "_087693_",
  "_087697_",
  "_087701_",
  "_087703_",
  "_087705_",
  "_087707_",
  "_095292_",
  "_095293_",
  "_095296_",
  "_095298_",
  "_095299_",
  "_095302_",
  "_095303_",
  "_095305_",
  "_095306_",
  "_095308_",
  "_095309_",
  "_095312_",
  "_095313_",
  "_095314_",
  "_095315_",
  "_095316_",
  "_095317_",
  "_095318_",
  "_095319_",
  "_095320_",
  "_095321_",
  "_095322_",
  "_095323_",
  "_095324_",
  "hold20034",
  "hold20038",
  "hold20041",
  "hold20160",
  "rebuffer14108",
  "rebuffer14110",
  "rebuffer14111",
  "rebuffer14112",
  "rebuffer15036",
  "rebuffer15037",
  "rebuffer15038",
  "rebuffer15039",
  "rebuffer3570",
  "rebuffer3574",
  "rebuffer3620",
  "rebuffer3631",
  "rebuffer5018",
  "rebuffer5023",
  "rebuffer5025",
  "rebuffer5034",
  "rebuffer5165",
  "rebuffer5312",
  "rebuffer5313",
  "rebuffer5336",
  "rebuffer5337",
  "rebuffer5346",
  "rebuffer5350",
  "rebuffer5359",
  "rebuffer5373",
  "rebuffer5390",
  "rebuffer5393",
  "rebuffer5397",
  "rebuffer5398",
  "rebuffer5400",
  "rebuffer5406",
  "rebuffer5411",
  "rebuffer5413",
  "rebuffer5419",
  "rebuffer5422",
  "rebuffer5425",
  "rebuffer5427",
  "rebuffer5431",
  "rebuffer5432",
  "rebuffer5436",
  "rebuffer5438",
  "rebuffer5439",
  "rebuffer5440",
  "rebuffer5443",
  "rebuffer6081",
  "rebuffer6082",
  "rebuffer6083",
  "rebuffer6195",
  "rebuffer6196",
  "rebuffer6199",
  "rebuffer6200",
  "remap10277",
  "remap11078",
  "remap11706",
  "remap11707",
  "remap11708",
  "remap11926",
  "remap11927",
  "remap11928",
  "remap11929",
  "remap11930",
  "remap11931",
  "remap11932",
  "remap11933",
  "remap11934",
  "remap11935",
  "remap11936",
  "remap11992",
  "remap11993",
  "remap11997",
  "remap11998",
  "remap11999",
  "remap12000",
  "remap12001",
  "remap12002",
  "remap12003",
  "remap12004",
  "remap12005",
  "remap12006",
  "remap12007",
  "remap12008",
  "remap12009",
  "remap12010",
  "remap12011",
  "remap12012",
  "remap12013",
  "remap12014",
  "remap12015",
  "remap12016",
  "remap12017",
  "remap12018",
  "remap12019",
  "remap12020",
  "remap12021",
  "remap12022",
  "remap12023",
  "remap12024",
  "remap12025",
  "remap12026",
  "remap12027",
  "remap12028",
  "remap12029",
  "remap12030",
  "remap12031",
  "remap12032",
  "remap12033",
  "remap12034",
  "remap12035",
  "remap12036",
  "remap12037",
  "remap12038",
  "remap12039",
  "remap12040",
  "remap12041",
  "remap12042",
  "remap12043",
  "remap12044",
  "remap12045",
  "remap12046",
  "remap12047",
  "remap12048",
  "remap12049",
  "remap12050",
  "remap12051",
  "remap12052",
  "remap12053",
  "remap12054",
  "remap12055",
  "remap12056",
  "remap12057",
  "remap12058",
  "remap12059",
  "remap12060",
  "remap12061",
  "remap12062",
  "remap12063",
  "remap12064",
  "remap12065",
  "remap12066",
  "remap12067",
  "remap12068",
  "remap12069",
  "remap12070",
  "remap12071",
  "remap12072",
  "remap12073",
  "remap12074",
  "remap12075",
  "remap12076",
  "remap12077",
  "remap12078",
  "remap12079",
  "remap12080",
  "remap12081",
  "remap12082",
  "remap12083",
  "remap12084",
  "remap12085",
  "remap12086",
  "remap12087",
  "remap12095",
  "remap12097",
  "remap12098",
  "remap12099",
  "remap12100",
  "remap12101",
  "remap12102",
  "remap12103",
  "remap12104",
  "remap12105",
  "remap12107",
  "remap12108",
  "remap12109",
  "remap12144",
  "remap12145",
  "remap12146",
  "remap12147",
  "remap12148",
  "remap12149",
  "remap12150",
  "remap12151",
  "remap12152",
  "remap12153",
  "remap12154",
  "remap12155",
  "remap12156",
  "remap12157",
  "remap12158",
  "remap12159",
  "remap12160",
  "remap12161",
  "remap12162",
  "remap12163",
  "remap12164",
  "remap12165",
  "remap12166",
  "remap12167",
  "remap12168",
  "remap12169",
  "remap12170",
  "remap12171",
  "remap12172",
  "remap12173",
  "remap12174",
  "remap12175",
  "remap12176",
  "remap12177",
  "remap12178",
  "remap12179",
  "remap12180",
  "remap12181",
  "remap12182",
  "remap12183",
  "remap12184",
  "remap12185",
  "remap12186",
  "remap12187",
  "remap12188",
  "remap12189",
  "remap12190",
  "remap12191",
  "remap12192",
  "remap12193",
  "remap12194",
  "remap12195",
  "remap12196",
  "remap12197",
  "remap12198",
  "remap12199",
  "remap12200",
  "remap12201",
  "remap12202",
  "remap12203",
  "remap12204",
  "remap12205",
  "remap12206",
  "remap12207",
  "remap12208",
  "remap12209",
  "remap12210",
  "remap12211",
  "remap12212",
  "remap12213",
  "remap12214",
  "remap12215",
  "remap12216",
  "remap12217",
  "remap12218",
  "remap12219",
  "remap12220",
  "remap12221",
  "remap12222",
  "remap12223",
  "remap12224",
  "remap12225",
  "remap12226",
  "remap12227",
  "remap12228",
  "remap12229",
  "remap12230",
  "remap12231",
  "remap12232",
  "remap12233",
  "remap12234",
  "remap12235",
  "remap12236",
  "remap12288",
  "remap12289",
  "remap12290",
  "remap12291",
  "remap12292",
  "remap12293",
  "remap12294",
  "remap12295",
  "remap12296",
  "remap12297",
  "remap12298",
  "remap12299",
  "remap12300",
  "remap12301",
  "remap12302",
  "remap12303",
  "remap12304",
  "remap12305",
  "remap12306",
  "remap12307",
  "remap12308",
  "remap12309",
  "remap12310",
  "remap12311",
  "remap12312",
  "remap12313",
  "remap12525",
  "remap12526",
  "remap12740",
  "remap12742",
  "remap12743",
  "remap13080",
  "remap13083",
  "remap13523",
  "remap13524",
  "remap13545",
  "remap9874",
  "remap9885",
  "remap9886",
  "remap9887",
  # the 1 kept clock gates whose enable the change gave and that also clock a scan
  # lockup latch: the patched synthesis gives their names to other gates, so they take new
  # names, and the unchanged root buffers of their trees, which the clock tree notes by their driver
  "clockgate$_1319",
  "eco1_kept_clockgate_1",
  "clkbuf_0__020988_",
]
# End of the written exceptions
reason = "ECO 1 adds the decoder's held completion entry with its clock gates and the cones of the decoder registers whose next state changed, and removes the gates of the old cones that drive nothing"

# Goals of the change, from the patch's size (specification, Completion queue)
[[goal]]
figure = "bench_completion_cycles"
max = 38

[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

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
model = ["build/eco1/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco1/src/rtl/models/fakeregfile_64x64.sv"]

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
