include = "signoff/tcpa_tile.limits.toml"
design = "designs/tcpa_tile.json"

[files]
synth = "build/flow/tcpa_tile/results/1_2_yosys.v"
odb = "build/flow/tcpa_tile/results/6_final.odb"
gds = "build/flow/tcpa_tile/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tcpa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcpa_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tcpa_tile.shift.sdc"]
vars = { TCPA_SCAN_CAPTURE = "1" }

# neighbour tile budgets: outputs valid 1.2 ns after the mean clock arrival, inputs by 1.8 ns
[[timing.port]]
name = "*"
input_ns = [0.0, 1.8]
output_ns = [0.0, 6.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
