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
