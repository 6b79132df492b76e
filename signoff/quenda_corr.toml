include = "signoff/quenda_corr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/quenda_corr.v"
def = "build/flow/final/quenda_corr.def"
gds = "build/flow/final/quenda_corr.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# test ports in the functional modes: the tester's budget, a quarter of the period each way
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# the test controller samples the results like the profile stream
[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.6]

# every port is driven and sampled by the tester in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"
mode = "func"
