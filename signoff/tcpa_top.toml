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

[[mode]]
name = "func"
sdc = ["constraints/tcpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcpa_top.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their own domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
