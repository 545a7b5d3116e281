include = "signoff/cre_bank.limits.toml"
design = "designs/cre_bank.json"

[files]
synth = "build/flow/cre_bank/results/asap7/cre_bank/base/1_2_yosys.v"
odb = "build/flow/cre_bank/results/asap7/cre_bank/base/6_final.odb"
gds = "build/flow/cre_bank/results/asap7/cre_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_bank.sdc"]

# Bank port budgets, one set for all eight placements (derived in the
# constraints and the specification from the farthest bank)
[[timing.port]]
name = "*"
input_ns = [0.025, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
