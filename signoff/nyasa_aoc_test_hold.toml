# ===========================================================================
# nyasa_aoc_test_hold.toml : sign-off of the release 1.1 test-hold ECO
# ===========================================================================
include = ["signoff/nyasa_aoc.limits.toml", "signoff/nyasa_aoc.design.toml"]
design  = "build/eco/design.json"
patience = 4

[vars]
variant    = "release_1_1"
start      = "base_eco_eco"
workload   = "bist"
power_mode = "bist"

[files]
synth = "build/flow/results/ihp-sg13g2/nyasa_aoc/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/nyasa_aoc/$variant/6_final.odb"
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

# The ECO adds cells to the release 1.0 layout and moves none
[frozen]
start  = "build/flow/results/ihp-sg13g2/nyasa_aoc/$start/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_mbist.pass_b$_DFFE_PN0P_", "u_cmd.bist_b_read_q$_DFF_PN0_"]
reason = "the two registers of the port B pass are new sinks of the clk tree"

# ECO size: 83 cells by design (47 hold gates, 7 test_mode buffers, 29 cells
# of the port B pass), no start cell moved
[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_moved"
max    = 0

# Nets rerouted: the 148 nets of the new cells, and the neighbours that the
# router and the antenna repair take up again (337 in the run that set it)
[[goal]]
figure = "nets_rerouted"
max    = 400
