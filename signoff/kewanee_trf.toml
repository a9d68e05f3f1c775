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
