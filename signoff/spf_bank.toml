include = "signoff/spf_bank.limits.toml"
design = "designs/spf_bank.json"

[vars]
revision = "base"

[files]
synth = "build/flow/spf_bank/1_synth.v"
odb = "build/flow/spf_bank/6_final.odb"
gds = "build/flow/spf_bank/6_final.gds"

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

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]
