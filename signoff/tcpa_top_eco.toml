include = "signoff/tcpa_top.limits.toml"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/flow/tcpa_top_eco/results/1_2_yosys.v"
odb = "build/flow/tcpa_top_eco/results/6_final.odb"
gds = "build/flow/tcpa_top_eco/results/6_final.gds"

# Release 1.2 is a functional ECO on release 1.1's routed top. The 32 stall counter flops are new
# sinks of the clk tree's leaves, and the rest are the gates of the replaced read-data and AHB state
# cones that the patch leaves without a load, each removed with its wires. The antenna diode on
# hclk's root net (eco_hclk_diode) and the diodes removed with dead gates are not listed: [frozen]
# counts no diode as a change, and a listed name that matches no change fails.
[frozen]
start = "build/flow/tcpa_top/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "new stall counter flops on the clk tree, and the dead gates of the replaced cones"
# cells that the patch removes or adds to the clock tree, written by flow/eco/frozen_except.py
except = [
  "u_regs.input_stalls[0]$_DFFE_PN0P_",
  "u_regs.input_stalls[10]$_DFFE_PN0P_",
  "u_regs.input_stalls[11]$_DFFE_PN0P_",
  "u_regs.input_stalls[12]$_DFFE_PN0P_",
  "u_regs.input_stalls[13]$_DFFE_PN0P_",
  "u_regs.input_stalls[14]$_DFFE_PN0P_",
  "u_regs.input_stalls[15]$_DFFE_PN0P_",
  "u_regs.input_stalls[1]$_DFFE_PN0P_",
  "u_regs.input_stalls[2]$_DFFE_PN0P_",
  "u_regs.input_stalls[3]$_DFFE_PN0P_",
  "u_regs.input_stalls[4]$_DFFE_PN0P_",
  "u_regs.input_stalls[5]$_DFFE_PN0P_",
  "u_regs.input_stalls[6]$_DFFE_PN0P_",
  "u_regs.input_stalls[7]$_DFFE_PN0P_",
  "u_regs.input_stalls[8]$_DFFE_PN0P_",
  "u_regs.input_stalls[9]$_DFFE_PN0P_",
  "u_regs.result_stalls[0]$_DFFE_PN0P_",
  "u_regs.result_stalls[10]$_DFFE_PN0P_",
  "u_regs.result_stalls[11]$_DFFE_PN0P_",
  "u_regs.result_stalls[12]$_DFFE_PN0P_",
  "u_regs.result_stalls[13]$_DFFE_PN0P_",
  "u_regs.result_stalls[14]$_DFFE_PN0P_",
  "u_regs.result_stalls[15]$_DFFE_PN0P_",
  "u_regs.result_stalls[1]$_DFFE_PN0P_",
  "u_regs.result_stalls[2]$_DFFE_PN0P_",
  "u_regs.result_stalls[3]$_DFFE_PN0P_",
  "u_regs.result_stalls[4]$_DFFE_PN0P_",
  "u_regs.result_stalls[5]$_DFFE_PN0P_",
  "u_regs.result_stalls[6]$_DFFE_PN0P_",
  "u_regs.result_stalls[7]$_DFFE_PN0P_",
  "u_regs.result_stalls[8]$_DFFE_PN0P_",
  "u_regs.result_stalls[9]$_DFFE_PN0P_",
  "_15966_",
  "_15972_",
  "_15977_",
  "_15979_",
  "_15982_",
  "_15983_",
  "_18427_",
  "_18428_",
  "_18431_",
  "_18432_",
  "_18436_",
  "_18437_",
  "_18440_",
  "_18441_",
  "_18444_",
  "_18450_",
  "_18452_",
  "_18453_",
  "_18454_",
  "_18457_",
  "_18459_",
  "_18462_",
  "_18464_",
  "_18475_",
  "_18484_",
  "_18485_",
  "_18491_",
  "_18498_",
  "_18499_",
  "_18504_",
  "_18509_",
  "_18510_",
  "_18513_",
  "_18518_",
  "_18523_",
  "_18528_",
  "_18529_",
  "_18531_",
  "_18532_",
  "_18533_",
  "_18534_",
  "_19909_",
  "_19912_",
  "_19913_",
  "_19914_",
  "_19916_",
  "_19917_",
  "_19918_",
  "_19919_",
  "_19920_",
  "_19921_",
  "_19923_",
  "_19925_",
  "_19928_",
  "_19930_",
  "_19931_",
  "_19932_",
  "_19933_",
  "_19934_",
  "_19935_",
  "_19939_",
  "_19940_",
  "_19942_",
  "_19944_",
  "_19946_",
  "_19947_",
  "_19948_",
  "_19950_",
  "_19952_",
  "_19953_",
  "_19955_",
  "_19956_",
  "_19957_",
  "_19958_",
  "_19959_",
  "_19960_",
  "_19961_",
  "_19962_",
  "_19971_",
  "_19972_",
  "_19985_",
  "_19986_",
  "_19987_",
  "_19988_",
  "_19989_",
  "_19990_",
  "_19991_",
  "_19992_",
  "_19993_",
  "_19994_",
  "_19996_",
  "_19999_",
  "_20000_",
  "_20002_",
  "_20005_",
  "_20006_",
  "_20007_",
  "_20008_",
  "_20009_",
  "_20010_",
  "_20011_",
  "_20012_",
  "_20013_",
  "_20014_",
  "_20015_",
  "_20016_",
  "_20019_",
  "_20021_",
  "_20023_",
  "_20024_",
  "_20025_",
  "_20026_",
  "_20027_",
  "_20028_",
  "_20038_",
  "_20058_",
  "_20063_",
  "_20064_",
  "_20083_",
  "_20084_",
  "_20085_",
  "_20102_",
  "_20103_",
  "_20104_",
  "_20121_",
  "_20122_",
  "_20123_",
  "_20124_",
  "_20127_",
  "_20128_",
  "_20139_",
  "_20140_",
  "_20141_",
  "_20145_",
  "_20146_",
  "_20147_",
  "_20148_",
  "_20149_",
  "_20150_",
  "_20151_",
  "_20152_",
  "_20153_",
  "_20154_",
  "_20155_",
  "_20156_",
  "_20159_",
  "_20162_",
  "_20165_",
  "_20168_",
  "_20169_",
  "_20183_",
  "_20184_",
  "_20185_",
  "_20186_",
  "_20192_",
  "_20193_",
  "_20194_",
  "_20195_",
  "_20196_",
  "_20197_",
  "_20198_",
  "_20201_",
  "_20204_",
  "_20207_",
  "_20210_",
  "_20211_",
  "_20212_",
  "_20213_",
  "_20214_",
  "_20215_",
  "_20216_",
  "_20217_",
  "_20224_",
  "_20225_",
  "_20226_",
  "_20227_",
  "_20228_",
  "_20229_",
  "_20230_",
  "_20231_",
  "_20234_",
  "_20237_",
  "_20239_",
  "_20241_",
  "_20242_",
  "_20243_",
  "_20244_",
  "_20245_",
  "_20246_",
  "_20248_",
  "_20249_",
  "_20250_",
  "_20251_",
  "_20252_",
  "_20253_",
  "_20254_",
  "_20255_",
  "_20256_",
  "_20257_",
  "_20262_",
  "_20263_",
  "_20264_",
  "_20267_",
  "_20270_",
  "_20271_",
  "_20272_",
  "_20273_",
  "_20276_",
  "_20277_",
  "_20278_",
  "_20279_",
  "_20280_",
  "_20281_",
  "_20282_",
  "_20285_",
  "_20286_",
  "_20287_",
  "_20288_",
  "_20290_",
  "_20292_",
  "_20293_",
  "_20310_",
  "_20312_",
  "_20313_",
  "_20314_",
  "_20315_",
  "_20333_",
  "_20334_",
  "_20335_",
  "_20336_",
  "_20337_",
  "_20338_",
  "_20339_",
  "_20340_",
  "_20342_",
  "_20343_",
  "_20344_",
  "_20345_",
  "_29926_",
  "_29931_",
  "_29932_",
  "_29936_",
  "_29937_",
  "_29945_",
  "_29947_",
  "place11208",
  "place11209",
  "place11210",
  "place11211",
  "place11212",
  "place11250",
  "place11251",
  "place11252",
  "place11253",
  "place11254",
  "place11255",
  "place11256",
  "place11257",
  "place11258",
  "place11259",
  "place11264",
  "place11272",
  "place11279",
  "place11280",
  "place11281",
  "place11282",
  "place11284",
  "place11285",
  "place11286",
  "place11287",
  "place11288",
  "place11293",
  "place11294",
  "place11295",
  "place11296",
  "place11297",
  "place11298",
  "place11364",
  "place11378",
  "place11428",
  "place11956",
  "place11957",
]
# end of the written list

# added cells: at most twice the estimate from the resynthesis (flow/eco/patch.py --estimate)
[[goal]]
figure = "cells_added"
max = 2072

[[goal]]
figure = "cells_moved"
max = 0

# nets rerouted, written by flow/eco/frozen_except.py from build/flow/tcpa_top_eco/results/5_5_eco_fix_finish.reach:
# the nets whose wires the ECO removes (those whose pins the patch, the resizers or a diode change) and
# the other nets whose global-route guides share a routing cell and layer with theirs, where the
# detailed router can meet a new wire and reroute a neighbour
[[goal]]
figure = "nets_rerouted"
max = 8772

# release 1.1's die
[[goal]]
figure = "die_area_um2"
min = 5773335
max = 5773336

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "tcpa_tile"
lef = "build/flow/tcpa_tile_views_final/tcpa_tile.lef"
gds = "build/flow/tcpa_tile/results/6_final.gds"
lib = { slow = "build/flow/tcpa_tile_views_final/tcpa_tile_slow.lib", typical = "build/flow/tcpa_tile_views_final/tcpa_tile_typ.lib", fast = "build/flow/tcpa_tile_views_final/tcpa_tile_fast.lib" }

# The kit's extra rule decks are left out at the top, as a release leaves them out over 10,000 cells:
# on the top's GDS at de16550 two of them ran for over 85 minutes each on one core without ending,
# while the main rules, run in full, ended with 0 markers. The tile's runs include them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/tcpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcpa_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tcpa_top.shift.sdc"]
vars = { TCPA_SCAN_CAPTURE = "1" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their own domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the tiles' scan inputs, tied low in the RTL, then carry the chains and reach only scan data pins, which scan_en = 0 leaves unread"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only separates SEQ from NONSEQ and BUSY from IDLE, which the slave handles alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_regs.core_up"]
reason = "the request and acknowledge of the four-phase handshake and the core's out-of-reset flag each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_address", "u_ahb.req_wdata", "u_ahb.req_write"]
reason = "held by the AHB side from request to acknowledge and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error", "u_regs.ack_rdata"]
reason = "held by the core side from acknowledge to the next request and taken by the AHB side only after the synchronized acknowledge"
