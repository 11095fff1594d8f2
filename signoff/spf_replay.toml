include = "signoff/spf_replay.limits.toml"
design = "designs/spf_replay.json"

[vars]
revision = "base"

[files]
synth = "build/flow/spf_replay/1_synth.v"
odb = "build/flow/spf_replay/6_final.odb"
gds = "build/flow/spf_replay/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spf_replay.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/spf_replay.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/spf_replay.sdc"]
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
