include = "signoff/cre_bank.limits.toml"
design = "designs/cre_bank.json"

[files]
synth = "build/flow/cre_bank/results/asap7/cre_bank/base/1_2_yosys.v"
odb = "build/flow/cre_bank/results/asap7/cre_bank/base/6_final.odb"
gds = "build/flow/cre_bank/results/asap7/cre_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cre_bank.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
