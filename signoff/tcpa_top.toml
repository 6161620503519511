include = "signoff/tcpa_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/tcpa_top/results/1_2_yosys.v"
odb = "build/flow/tcpa_top/results/6_final.odb"
gds = "build/flow/tcpa_top/results/6_final.gds"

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
reason = "loaded by the AHB side only at the edge where it raises req, out of reset and with the synchronized acknowledge low, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error", "u_regs.ack_rdata"]
reason = "held by the core side from acknowledge to the next request and taken by the AHB side only after the synchronized acknowledge"
