include = "signoff/cre_top.limits.toml"
design = "designs/cre_top.json"
patience = 3

[files]
synth = "build/flow/cre_top/results/asap7/cre_top/base/1_2_yosys.v"
odb = "build/flow/cre_top/results/asap7/cre_top/base/6_final.odb"
gds = "build/flow/cre_top/results/asap7/cre_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_top.sdc"]

# Test and other ports that the specification gives no budget of their own
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "cre_bank"
lef = "build/flow/cre_bank/views/cre_bank.lef"
gds = "build/flow/cre_bank/results/asap7/cre_bank/base/6_final.gds"
lib = { slow = "build/flow/cre_bank/views/cre_bank_slow.lib", typical = "build/flow/cre_bank/views/cre_bank_typical.lib", fast = "build/flow/cre_bank/views/cre_bank_fast.lib" }
report = "build/signoff/cre_bank/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
