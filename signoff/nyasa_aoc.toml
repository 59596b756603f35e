# ===========================================================================
# nyasa_aoc.toml : sign-off configuration of the nyasa_aoc level
# ===========================================================================
include = "signoff/nyasa_aoc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/nyasa_aoc/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/nyasa_aoc/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/nyasa_aoc/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Power workload: all-bank BIST, expected to be the heavier load
[power]
workload = "test=bist"
mode     = "bist"
sources.VDD = [["TopMetal2", 250.64, 1734.40], ["TopMetal2", 731.76, 1734.40], ["TopMetal2", 1212.88, 1734.40],
               ["TopMetal2", 1694.00, 1734.40], ["TopMetal2", 2175.12, 1734.40], ["TopMetal2", 2656.24, 1734.40]]
sources.VSS = [["TopMetal2", 250.64, 1784.40], ["TopMetal2", 731.76, 1784.40], ["TopMetal2", 1212.88, 1784.40],
               ["TopMetal2", 1694.00, 1784.40], ["TopMetal2", 2175.12, 1784.40], ["TopMetal2", 2656.24, 1784.40]]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D scan flops and lockup latches are inserted and stitched by the flow after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the clock-domain changes of the scan chains"
