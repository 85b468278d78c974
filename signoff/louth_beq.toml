include = "signoff/louth_beq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/louth_beq/results/ihp-sg13g2/louth_beq/base/1_2_yosys.v"
odb = "build/louth_beq/results/ihp-sg13g2/louth_beq/base/6_final.odb"
gds = "build/louth_beq/results/ihp-sg13g2/louth_beq/base/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/louth_beq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/louth_beq.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow, after synthesis"

# POWER
[power]
workload = "test=workload"
