include = "signoff/brezice_tile.limits.toml"
design = "designs/brezice_tile.json"
related_clocks = [["tclk0", "tclk1", "tclk2", "tclk3"]]

[files]
synth = "build/brezice_tile/1_synth.v"
odb = "build/brezice_tile/6_final.odb"
gds = "build/brezice_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brezice_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brezice_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/brezice_tile_capture.sdc"]

# port budgets, from the mean clock arrival
[[timing.port]]
name = "pipe_*"
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ll_*"
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cfg_*", "timeout_tick", "prst_n", "sts_*", "evt_*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [7.5, 8.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pclk", "tclk*", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches the chains, each ending in a lockup latch, after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, open while its test clock is low, so the next segment gets half a period of hold margin"

[[allow]]
what = "constant_output"
names = ["sts_link_width[7]", "sts_link_width[10]", "sts_link_width[11]", "sts_link_width[14]", "sts_link_width[15]"]
reason = "link 1 is at most x4 and links 2 and 3 at most x2, so the upper bits of their widths are always 0"

[[allow]]
what = "unread_input"
names = ["cfg_target_width[0]", "cfg_target_width[4]", "cfg_target_width[8]", "cfg_target_width[12]"]
reason = "a target width below 2 trains to x1 whatever its low bit, so the low bit of each link's field is not needed"
