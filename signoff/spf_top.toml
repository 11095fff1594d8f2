include = "signoff/spf_top.limits.toml"
design = "designs/spf_top.json"

[vars]
revision = "base"

[files]
synth = "build/flow/spf_top/1_synth.v"
odb = "build/flow/spf_top/6_final.odb"
gds = "build/flow/spf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spf_top.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/spf_top.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/spf_top.sdc"]
vars = { sdc_mode = "capture" }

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

[[macro]]
name = "spf_bank"

[[macro]]
name = "spf_replay"
