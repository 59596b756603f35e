# ===========================================================================
# nyasa_aoc.toml : sign-off configuration of the nyasa_aoc level
# ===========================================================================
include = ["signoff/nyasa_aoc.limits.toml", "signoff/nyasa_aoc.design.toml"]
design  = "design.json"
patience = 4

# The database stage and power workload can be changed for a trial run
# (-D stage=3_place, -D workload=workload -D power_mode=func); sign-off uses
# the defaults.
[vars]
variant    = "base"
stage      = "6_final"
workload   = "bist"
power_mode = "bist"

[files]
synth = "build/flow/results/ihp-sg13g2/nyasa_aoc/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/nyasa_aoc/$variant/$stage.odb"
gds   = "build/flow/results/ihp-sg13g2/nyasa_aoc/$variant/6_final.gds"

# Power workload: all-bank BIST, expected to be the heavier load
[power]
workload = "test=$workload"
mode     = "$power_mode"
# Supply points at the centres of the north-edge pins
sources.VDD = [["TopMetal2", 322.08, 1791.76], ["TopMetal2", 772.08, 1791.76], ["TopMetal2", 1272.08, 1791.76],
               ["TopMetal2", 1722.08, 1791.76], ["TopMetal2", 2222.08, 1791.76], ["TopMetal2", 2672.08, 1791.76]]
sources.VSS = [["TopMetal2", 246.68, 1791.76], ["TopMetal2", 719.88, 1791.76], ["TopMetal2", 1193.08, 1791.76],
               ["TopMetal2", 1666.28, 1791.76], ["TopMetal2", 2139.48, 1791.76], ["TopMetal2", 2612.68, 1791.76]]
