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

# The busy status output's own budget: the top takes 780 ps from the pin to
# its idle flag, and the bank's register beside the pin the rest (derived in
# the constraints and the interface specification)
[[timing.port]]
name = "ctl_busy"
output_ns = [0.0, 0.78]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# Unpacked arrays of the lane that synthesis packs into wide registers
[[retimed]]
registers = ["g_lane*.u_lane.input_q*", "g_lane*.u_lane.align_term_q*", "g_lane*.u_lane.unpack_exponent_q*", "g_lane*.u_lane.unpack_significand_q*"]
reason = "the flow's synthesis infers these unpacked arrays as memories and joins their constant-address words into wider words, so the final netlist names each flop after the wide word and its bit, and a name such as g_lane[0].u_lane.input_q[1][0] no longer points at the RTL register of that name; the registers are matched by their behaviour instead"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
