include = "signoff/spf_bank.limits.toml"
design = "designs/spf_bank_final.json"

[vars]
revision = "final"

[files]
synth = "build/flow_final/spf_bank/1_synth.v"
odb = "build/flow_final/spf_bank/6_final.odb"
gds = "build/flow_final/spf_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spf_bank.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/spf_bank.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/spf_bank.sdc"]
vars = { sdc_mode = "capture" }

# port budgets from the floorplan, derived in the specification

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchronizer or test mux, so test mode changes nothing inside it"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after synthesis and stitches the chains after global placement"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]
