include = "signoff/spf_top.limits.toml"
design = "designs/spf_top_final.json"

[vars]
revision = "final"

[files]
synth = "build/flow_final/spf_top/1_synth.v"
odb = "build/flow_final/spf_top/6_final.odb"
gds = "build/flow_final/spf_top/6_final.gds"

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

# inputs that the final revision leaves unread
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers and ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable field of the register map, in the final revision as in the base, is bits 7:0, so the upper write data bits are ignored"

[[allow]]
what = "unread_input"
names = ["fb_data[8]", "fb_data[9]", "fb_data[10]", "fb_data[11]", "fb_data[12]"]
reason = "the final revision reads the region, stream, epoch and key check of a feedback record and fb_used, but not the block offset in fb_data[12:8] (interface, Final revision)"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_registers.ack_level"]
reason = "four-phase request and acknowledge levels between the register port and the core"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_port_reset.first_stage", "u_port_reset.second_stage"]
reason = "the register port's reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "the core reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["capture"]
reason = "with test mode on, both resets bypass their synchronizers and reach the flops straight from the pins"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_wdata", "u_cfg_port.request_we", "u_cfg_port.request_word"]
reason = "address, write flag and write data are held while the request level stands, and the core takes them only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read data is held while the acknowledge level stands, and the port takes it only after the acknowledge synchronizer"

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
lef = "build/flow_final/spf_bank/views/spf_bank.lef"
gds = "build/flow_final/spf_bank/6_final.gds"
lib = { slow = "build/flow_final/spf_bank/views/spf_bank_ss.lib", typical = "build/flow_final/spf_bank/views/spf_bank_tt.lib", fast = "build/flow_final/spf_bank/views/spf_bank_ff.lib" }

[[macro]]
name = "spf_replay"
lef = "build/flow_final/spf_replay/views/spf_replay.lef"
gds = "build/flow_final/spf_replay/6_final.gds"
lib = { slow = "build/flow_final/spf_replay/views/spf_replay_ss.lib", typical = "build/flow_final/spf_replay/views/spf_replay_tt.lib", fast = "build/flow_final/spf_replay/views/spf_replay_ff.lib" }

# power bumps, 50 um apart on each rail with the rails staggered by 25 um. each bump's 16 um pad stands on one
# M9 strap of its rail and feeds it at five points along the pad
[power]
sources.VDD = [
  ["M9", 9.28, 17.8], ["M9", 9.28, 21.4], ["M9", 9.28, 25.0], ["M9", 9.28, 28.6], ["M9", 9.28, 32.2],
  ["M9", 9.28, 67.8], ["M9", 9.28, 71.4], ["M9", 9.28, 75.0], ["M9", 9.28, 78.6], ["M9", 9.28, 82.2],
  ["M9", 9.28, 117.8], ["M9", 9.28, 121.4], ["M9", 9.28, 125.0], ["M9", 9.28, 128.6], ["M9", 9.28, 132.2],
  ["M9", 9.28, 167.8], ["M9", 9.28, 171.4], ["M9", 9.28, 175.0], ["M9", 9.28, 178.6], ["M9", 9.28, 182.2],
  ["M9", 9.28, 217.8], ["M9", 9.28, 221.4], ["M9", 9.28, 225.0], ["M9", 9.28, 228.6], ["M9", 9.28, 232.2],
  ["M9", 9.28, 267.8], ["M9", 9.28, 271.4], ["M9", 9.28, 275.0], ["M9", 9.28, 278.6], ["M9", 9.28, 282.2],
  ["M9", 59.28, 17.8], ["M9", 59.28, 21.4], ["M9", 59.28, 25.0], ["M9", 59.28, 28.6], ["M9", 59.28, 32.2],
  ["M9", 59.28, 67.8], ["M9", 59.28, 71.4], ["M9", 59.28, 75.0], ["M9", 59.28, 78.6], ["M9", 59.28, 82.2],
  ["M9", 59.28, 117.8], ["M9", 59.28, 121.4], ["M9", 59.28, 125.0], ["M9", 59.28, 128.6], ["M9", 59.28, 132.2],
  ["M9", 59.28, 167.8], ["M9", 59.28, 171.4], ["M9", 59.28, 175.0], ["M9", 59.28, 178.6], ["M9", 59.28, 182.2],
  ["M9", 59.28, 217.8], ["M9", 59.28, 221.4], ["M9", 59.28, 225.0], ["M9", 59.28, 228.6], ["M9", 59.28, 232.2],
  ["M9", 59.28, 267.8], ["M9", 59.28, 271.4], ["M9", 59.28, 275.0], ["M9", 59.28, 278.6], ["M9", 59.28, 282.2],
  ["M9", 109.28, 17.8], ["M9", 109.28, 21.4], ["M9", 109.28, 25.0], ["M9", 109.28, 28.6], ["M9", 109.28, 32.2],
  ["M9", 109.28, 67.8], ["M9", 109.28, 71.4], ["M9", 109.28, 75.0], ["M9", 109.28, 78.6], ["M9", 109.28, 82.2],
  ["M9", 109.28, 117.8], ["M9", 109.28, 121.4], ["M9", 109.28, 125.0], ["M9", 109.28, 128.6], ["M9", 109.28, 132.2],
  ["M9", 109.28, 167.8], ["M9", 109.28, 171.4], ["M9", 109.28, 175.0], ["M9", 109.28, 178.6], ["M9", 109.28, 182.2],
  ["M9", 109.28, 217.8], ["M9", 109.28, 221.4], ["M9", 109.28, 225.0], ["M9", 109.28, 228.6], ["M9", 109.28, 232.2],
  ["M9", 109.28, 267.8], ["M9", 109.28, 271.4], ["M9", 109.28, 275.0], ["M9", 109.28, 278.6], ["M9", 109.28, 282.2],
  ["M9", 159.28, 17.8], ["M9", 159.28, 21.4], ["M9", 159.28, 25.0], ["M9", 159.28, 28.6], ["M9", 159.28, 32.2],
  ["M9", 159.28, 67.8], ["M9", 159.28, 71.4], ["M9", 159.28, 75.0], ["M9", 159.28, 78.6], ["M9", 159.28, 82.2],
  ["M9", 159.28, 117.8], ["M9", 159.28, 121.4], ["M9", 159.28, 125.0], ["M9", 159.28, 128.6], ["M9", 159.28, 132.2],
  ["M9", 159.28, 167.8], ["M9", 159.28, 171.4], ["M9", 159.28, 175.0], ["M9", 159.28, 178.6], ["M9", 159.28, 182.2],
  ["M9", 159.28, 217.8], ["M9", 159.28, 221.4], ["M9", 159.28, 225.0], ["M9", 159.28, 228.6], ["M9", 159.28, 232.2],
  ["M9", 159.28, 267.8], ["M9", 159.28, 271.4], ["M9", 159.28, 275.0], ["M9", 159.28, 278.6], ["M9", 159.28, 282.2],
  ["M9", 209.28, 17.8], ["M9", 209.28, 21.4], ["M9", 209.28, 25.0], ["M9", 209.28, 28.6], ["M9", 209.28, 32.2],
  ["M9", 209.28, 67.8], ["M9", 209.28, 71.4], ["M9", 209.28, 75.0], ["M9", 209.28, 78.6], ["M9", 209.28, 82.2],
  ["M9", 209.28, 117.8], ["M9", 209.28, 121.4], ["M9", 209.28, 125.0], ["M9", 209.28, 128.6], ["M9", 209.28, 132.2],
  ["M9", 209.28, 167.8], ["M9", 209.28, 171.4], ["M9", 209.28, 175.0], ["M9", 209.28, 178.6], ["M9", 209.28, 182.2],
  ["M9", 209.28, 217.8], ["M9", 209.28, 221.4], ["M9", 209.28, 225.0], ["M9", 209.28, 228.6], ["M9", 209.28, 232.2],
  ["M9", 209.28, 267.8], ["M9", 209.28, 271.4], ["M9", 209.28, 275.0], ["M9", 209.28, 278.6], ["M9", 209.28, 282.2],
  ["M9", 259.28, 17.8], ["M9", 259.28, 21.4], ["M9", 259.28, 25.0], ["M9", 259.28, 28.6], ["M9", 259.28, 32.2],
  ["M9", 259.28, 67.8], ["M9", 259.28, 71.4], ["M9", 259.28, 75.0], ["M9", 259.28, 78.6], ["M9", 259.28, 82.2],
  ["M9", 259.28, 117.8], ["M9", 259.28, 121.4], ["M9", 259.28, 125.0], ["M9", 259.28, 128.6], ["M9", 259.28, 132.2],
  ["M9", 259.28, 167.8], ["M9", 259.28, 171.4], ["M9", 259.28, 175.0], ["M9", 259.28, 178.6], ["M9", 259.28, 182.2],
  ["M9", 259.28, 217.8], ["M9", 259.28, 221.4], ["M9", 259.28, 225.0], ["M9", 259.28, 228.6], ["M9", 259.28, 232.2],
  ["M9", 259.28, 267.8], ["M9", 259.28, 271.4], ["M9", 259.28, 275.0], ["M9", 259.28, 278.6], ["M9", 259.28, 282.2],
  ["M9", 309.28, 17.8], ["M9", 309.28, 21.4], ["M9", 309.28, 25.0], ["M9", 309.28, 28.6], ["M9", 309.28, 32.2],
  ["M9", 309.28, 67.8], ["M9", 309.28, 71.4], ["M9", 309.28, 75.0], ["M9", 309.28, 78.6], ["M9", 309.28, 82.2],
  ["M9", 309.28, 117.8], ["M9", 309.28, 121.4], ["M9", 309.28, 125.0], ["M9", 309.28, 128.6], ["M9", 309.28, 132.2],
  ["M9", 309.28, 167.8], ["M9", 309.28, 171.4], ["M9", 309.28, 175.0], ["M9", 309.28, 178.6], ["M9", 309.28, 182.2],
  ["M9", 309.28, 217.8], ["M9", 309.28, 221.4], ["M9", 309.28, 225.0], ["M9", 309.28, 228.6], ["M9", 309.28, 232.2],
  ["M9", 309.28, 267.8], ["M9", 309.28, 271.4], ["M9", 309.28, 275.0], ["M9", 309.28, 278.6], ["M9", 309.28, 282.2],
]
sources.VSS = [
  ["M9", 31.08, 42.8], ["M9", 31.08, 46.4], ["M9", 31.08, 50.0], ["M9", 31.08, 53.6], ["M9", 31.08, 57.2],
  ["M9", 31.08, 92.8], ["M9", 31.08, 96.4], ["M9", 31.08, 100.0], ["M9", 31.08, 103.6], ["M9", 31.08, 107.2],
  ["M9", 31.08, 142.8], ["M9", 31.08, 146.4], ["M9", 31.08, 150.0], ["M9", 31.08, 153.6], ["M9", 31.08, 157.2],
  ["M9", 31.08, 192.8], ["M9", 31.08, 196.4], ["M9", 31.08, 200.0], ["M9", 31.08, 203.6], ["M9", 31.08, 207.2],
  ["M9", 31.08, 242.8], ["M9", 31.08, 246.4], ["M9", 31.08, 250.0], ["M9", 31.08, 253.6], ["M9", 31.08, 257.2],
  ["M9", 31.08, 292.8], ["M9", 31.08, 296.4], ["M9", 31.08, 300.0], ["M9", 31.08, 303.6], ["M9", 31.08, 307.2],
  ["M9", 81.08, 42.8], ["M9", 81.08, 46.4], ["M9", 81.08, 50.0], ["M9", 81.08, 53.6], ["M9", 81.08, 57.2],
  ["M9", 81.08, 92.8], ["M9", 81.08, 96.4], ["M9", 81.08, 100.0], ["M9", 81.08, 103.6], ["M9", 81.08, 107.2],
  ["M9", 81.08, 142.8], ["M9", 81.08, 146.4], ["M9", 81.08, 150.0], ["M9", 81.08, 153.6], ["M9", 81.08, 157.2],
  ["M9", 81.08, 192.8], ["M9", 81.08, 196.4], ["M9", 81.08, 200.0], ["M9", 81.08, 203.6], ["M9", 81.08, 207.2],
  ["M9", 81.08, 242.8], ["M9", 81.08, 246.4], ["M9", 81.08, 250.0], ["M9", 81.08, 253.6], ["M9", 81.08, 257.2],
  ["M9", 81.08, 292.8], ["M9", 81.08, 296.4], ["M9", 81.08, 300.0], ["M9", 81.08, 303.6], ["M9", 81.08, 307.2],
  ["M9", 131.08, 42.8], ["M9", 131.08, 46.4], ["M9", 131.08, 50.0], ["M9", 131.08, 53.6], ["M9", 131.08, 57.2],
  ["M9", 131.08, 92.8], ["M9", 131.08, 96.4], ["M9", 131.08, 100.0], ["M9", 131.08, 103.6], ["M9", 131.08, 107.2],
  ["M9", 131.08, 142.8], ["M9", 131.08, 146.4], ["M9", 131.08, 150.0], ["M9", 131.08, 153.6], ["M9", 131.08, 157.2],
  ["M9", 131.08, 192.8], ["M9", 131.08, 196.4], ["M9", 131.08, 200.0], ["M9", 131.08, 203.6], ["M9", 131.08, 207.2],
  ["M9", 131.08, 242.8], ["M9", 131.08, 246.4], ["M9", 131.08, 250.0], ["M9", 131.08, 253.6], ["M9", 131.08, 257.2],
  ["M9", 131.08, 292.8], ["M9", 131.08, 296.4], ["M9", 131.08, 300.0], ["M9", 131.08, 303.6], ["M9", 131.08, 307.2],
  ["M9", 181.08, 42.8], ["M9", 181.08, 46.4], ["M9", 181.08, 50.0], ["M9", 181.08, 53.6], ["M9", 181.08, 57.2],
  ["M9", 181.08, 92.8], ["M9", 181.08, 96.4], ["M9", 181.08, 100.0], ["M9", 181.08, 103.6], ["M9", 181.08, 107.2],
  ["M9", 181.08, 142.8], ["M9", 181.08, 146.4], ["M9", 181.08, 150.0], ["M9", 181.08, 153.6], ["M9", 181.08, 157.2],
  ["M9", 181.08, 192.8], ["M9", 181.08, 196.4], ["M9", 181.08, 200.0], ["M9", 181.08, 203.6], ["M9", 181.08, 207.2],
  ["M9", 181.08, 242.8], ["M9", 181.08, 246.4], ["M9", 181.08, 250.0], ["M9", 181.08, 253.6], ["M9", 181.08, 257.2],
  ["M9", 181.08, 292.8], ["M9", 181.08, 296.4], ["M9", 181.08, 300.0], ["M9", 181.08, 303.6], ["M9", 181.08, 307.2],
  ["M9", 231.08, 42.8], ["M9", 231.08, 46.4], ["M9", 231.08, 50.0], ["M9", 231.08, 53.6], ["M9", 231.08, 57.2],
  ["M9", 231.08, 92.8], ["M9", 231.08, 96.4], ["M9", 231.08, 100.0], ["M9", 231.08, 103.6], ["M9", 231.08, 107.2],
  ["M9", 231.08, 142.8], ["M9", 231.08, 146.4], ["M9", 231.08, 150.0], ["M9", 231.08, 153.6], ["M9", 231.08, 157.2],
  ["M9", 231.08, 192.8], ["M9", 231.08, 196.4], ["M9", 231.08, 200.0], ["M9", 231.08, 203.6], ["M9", 231.08, 207.2],
  ["M9", 231.08, 242.8], ["M9", 231.08, 246.4], ["M9", 231.08, 250.0], ["M9", 231.08, 253.6], ["M9", 231.08, 257.2],
  ["M9", 231.08, 292.8], ["M9", 231.08, 296.4], ["M9", 231.08, 300.0], ["M9", 231.08, 303.6], ["M9", 231.08, 307.2],
  ["M9", 281.08, 42.8], ["M9", 281.08, 46.4], ["M9", 281.08, 50.0], ["M9", 281.08, 53.6], ["M9", 281.08, 57.2],
  ["M9", 281.08, 92.8], ["M9", 281.08, 96.4], ["M9", 281.08, 100.0], ["M9", 281.08, 103.6], ["M9", 281.08, 107.2],
  ["M9", 281.08, 142.8], ["M9", 281.08, 146.4], ["M9", 281.08, 150.0], ["M9", 281.08, 153.6], ["M9", 281.08, 157.2],
  ["M9", 281.08, 192.8], ["M9", 281.08, 196.4], ["M9", 281.08, 200.0], ["M9", 281.08, 203.6], ["M9", 281.08, 207.2],
  ["M9", 281.08, 242.8], ["M9", 281.08, 246.4], ["M9", 281.08, 250.0], ["M9", 281.08, 253.6], ["M9", 281.08, 257.2],
  ["M9", 281.08, 292.8], ["M9", 281.08, 296.4], ["M9", 281.08, 300.0], ["M9", 281.08, 303.6], ["M9", 281.08, 307.2],
]
