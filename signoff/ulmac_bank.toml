# Bank partition sign-off configuration
include = "signoff/ulmac_bank.limits.toml"
name = "ulmac_bank-$rev"
design = "designs/ulmac_bank.json"

[vars]
rev = "base"

[files]
synth = "build/flow/ulmac_bank_$rev/results/asap7/ulmac_bank/$rev/1_2_yosys.v"
odb = "build/flow/ulmac_bank_$rev/results/asap7/ulmac_bank/$rev/6_final.odb"
gds = "build/flow/ulmac_bank_$rev/results/asap7/ulmac_bank/$rev/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan flops replace the plain ones after synthesis, and the chains are
# stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every register for a scan flop after synthesis and stitches eight chains after global placement"

[[mode]]
name = "func"
sdc = ["flow/ulmac_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ulmac_bank/shift.sdc"]

# Port budgets of the partition, derived in flow/ulmac_bank/func.sdc: a bus
# hop leaves the shared logic's register 120 ps before the first bank edge,
# crosses two banks at 180 ps each, and leaves 507 ps in the outermost bank.
[[timing.port]]
name = "bcast_i*"
modes = ["func"]
input_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cmd_*_i*"
modes = ["func"]
input_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "gat_*_i*"
modes = ["func"]
input_ns = [0.0, 0.32725]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "dret_*_i*"
modes = ["func"]
input_ns = [0.0, 0.32725]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bcast_o*"
modes = ["func"]
output_ns = [0.0, 0.32725]
load_ff = 5.0

[[timing.port]]
name = "cmd_*_o*"
modes = ["func"]
output_ns = [0.0, 0.32725]
load_ff = 5.0

[[timing.port]]
name = "gat_*_o*"
modes = ["func"]
output_ns = [0.0, 0.48]
load_ff = 5.0

[[timing.port]]
name = "dret_*_o*"
modes = ["func"]
output_ns = [0.0, 0.48]
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
