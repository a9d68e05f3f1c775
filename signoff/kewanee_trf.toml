include = "signoff/kewanee_trf.limits.toml"
design = "design.json"
patience = 4
# aclk is clk_core divided by two outside the block, with rising edges aligned
related_clocks = [["clk_core", "aclk"]]

[files]
synth = "build/flow/results/asap7/kewanee_trf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kewanee_trf/base/6_final.odb"
gds = "build/flow/results/asap7/kewanee_trf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kewanee_trf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kewanee_trf_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]


# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "aresetn"]
modes = ["func"]
reason = "each reset is released through its own two-flop synchronizer"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
mode = "func"

# PORT BUDGETS THAT THE SPECIFICATION LEAVES TO THE BLOCK

# Both resets are asserted on an edge of their clock outside and gate the accepting and valid outputs, so they are
# timed like data. The budgets leave room for the gate and the wire to the far edge.
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["aresetn"]
modes = ["func"]
input_ns = [0.0, 0.5]

# Scan data ports carry no functional data; in func mode they get half of the clk_core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan_en and test_mode are static in func mode and held low by case analysis there.
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

# In shift mode every port keeps at least its functional budget, and the scan ports get a quarter of the 10 ns period.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.35]
