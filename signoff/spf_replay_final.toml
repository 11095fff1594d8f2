include = "signoff/spf_replay.limits.toml"
design = "designs/spf_replay_final.json"

[vars]
revision = "final"

[files]
synth = "build/flow_final/spf_replay/1_synth.v"
odb = "build/flow_final/spf_replay/6_final.odb"
gds = "build/flow_final/spf_replay/6_final.gds"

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

# port budgets from the floorplan, derived in the specification
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["log_rd_valid", "log_rd_addr*"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["log_rd_data*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["pat_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["pat_req_*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# the edge-7 feed-through keeps its functional shares of the period in the test modes
[[timing.port]]
name = ["hit_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["log_rd_valid", "log_rd_addr*"]
modes = ["shift", "capture"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# feedback record and unused log bits
[[allow]]
what = "unread_input"
names = ["fb_data[0]", "fb_data[1]", "fb_data[8]", "fb_data[9]", "fb_data[10]", "fb_data[11]", "fb_data[12]",
  "fb_data[13]", "fb_data[14]", "fb_data[15]", "fb_data[16]", "fb_data[17]", "fb_data[18]", "fb_data[19]",
  "fb_data[20]", "fb_data[21]", "fb_data[22]", "fb_data[23]", "fb_data[24]", "fb_data[25]", "fb_data[26]",
  "fb_data[27]", "fb_data[28]", "fb_data[29]", "fb_data[30]", "fb_data[31]", "fb_data[32]", "fb_data[33]",
  "fb_data[34]", "fb_data[35]", "fb_data[36]", "fb_data[37]", "fb_data[38]", "fb_data[39]", "fb_data[40]",
  "fb_data[41]", "fb_data[42]", "fb_data[43]", "fb_data[44]", "fb_data[45]", "fb_data[46]", "fb_data[47]"]
reason = "the replay reads only the stream and epoch fields of a feedback record, fb_data[7:5] and fb_data[4:2]; the rest of the record serves the banks' confidence update"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the replay has no reset synchronizer or test mux, so test mode changes nothing inside it"

[[allow]]
what = "unread_input"
names = ["log_rd_data[64]", "log_rd_data[65]", "log_rd_data[66]", "log_rd_data[67]", "log_rd_data[68]", "log_rd_data[69]", "log_rd_data[70]", "log_rd_data[71]", "log_rd_data[72]", "log_rd_data[73]", "log_rd_data[74]", "log_rd_data[75]", "log_rd_data[76]", "log_rd_data[77]"]
reason = "log entry bits 77 to 64 are written as zero and hold nothing"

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
