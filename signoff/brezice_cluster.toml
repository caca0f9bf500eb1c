include = "signoff/brezice_cluster.limits.toml"
design = "designs/brezice_cluster.json"
related_clocks = [["tclk0", "tclk1", "tclk2", "tclk3"]]

# The timing audit in capture mode walks all 9,807 ports and had reached
# 6,960 when the default time-out of an hour stopped it.
patience = 6

[files]
synth = "build/brezice_cluster/1_synth.v"
odb = "build/brezice_cluster/6_final.odb"
gds = "build/brezice_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brezice_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brezice_cluster_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/brezice_cluster_capture.sdc"]

# port budgets in the test modes, and of the ports that the specification leaves out
[[timing.port]]
name = "pipe_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ll_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["hresetn", "irq"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "prst_n"
input_ns = [0.0, 0.5]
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
input_ns = [7.5, 8.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pclk", "hclk", "tclk*", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "brezice_tile"
lef = "build/brezice_tile/views/brezice_tile.lef"
gds = "build/brezice_tile/6_final.gds"
lib = { slow = "build/brezice_tile/views/brezice_tile_slow.lib", typical = "build/brezice_tile/views/brezice_tile_typical.lib", fast = "build/brezice_tile/views/brezice_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile[0]/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches its segments, each ending in a lockup latch, ahead of the tiles' chains, so tile 0's scan inputs come from the top's segments; with scan_en at 0 the tile reads no scan input, which the tile's own equivalence check proves"

# scan hops out of the hclk segments
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_tile[*].scan_in"]
modes = ["func"]
reason = "a top segment whose phase group holds only hclk flops ends on an hclk lockup latch before tile 0's scan input; in func mode scan_en is 0 and the tile reads no scan input, and in shift and capture both ends run on the same test clock"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "only the ID register reaches read data bits 31:24, and these of its bits are 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[1] alone tells a transfer from IDLE and BUSY, and no register has a writable bit above 23"

# supply bumps
# Written by scripts/power_sources.tcl from the cluster's database: the points
# where the M9 straps pass under each bump's pad, with VDD and VSS bumps
# alternating at a 50 um pitch.
[power]
sources.VDD = [
  ["M9", 37.746, 21.170],
  ["M9", 32.346, 21.170],
  ["M9", 26.946, 21.170],
  ["M9", 140.346, 21.170],
  ["M9", 134.946, 21.170],
  ["M9", 129.546, 21.170],
  ["M9", 124.146, 21.170],
  ["M9", 237.546, 21.170],
  ["M9", 232.146, 21.170],
  ["M9", 226.746, 21.170],
  ["M9", 340.146, 21.170],
  ["M9", 334.746, 21.170],
  ["M9", 329.346, 21.170],
  ["M9", 323.946, 21.170],
  ["M9", 437.346, 21.170],
  ["M9", 431.946, 21.170],
  ["M9", 426.546, 21.170],
  ["M9", 539.946, 21.170],
  ["M9", 534.546, 21.170],
  ["M9", 529.146, 21.170],
  ["M9", 523.746, 21.170],
  ["M9", 637.146, 21.170],
  ["M9", 631.746, 21.170],
  ["M9", 626.346, 21.170],
  ["M9", 739.746, 21.170],
  ["M9", 734.346, 21.170],
  ["M9", 728.946, 21.170],
  ["M9", 723.546, 21.170],
  ["M9", 836.946, 21.170],
  ["M9", 831.546, 21.170],
  ["M9", 826.146, 21.170],
  ["M9", 939.546, 21.170],
  ["M9", 934.146, 21.170],
  ["M9", 928.746, 21.170],
  ["M9", 923.346, 21.170],
  ["M9", 1036.746, 21.170],
  ["M9", 1031.346, 21.170],
  ["M9", 1025.946, 21.170],
  ["M9", 1139.346, 21.170],
  ["M9", 1133.946, 21.170],
  ["M9", 1128.546, 21.170],
  ["M9", 1123.146, 21.170],
  ["M9", 91.746, 71.170],
  ["M9", 86.346, 71.170],
  ["M9", 80.946, 71.170],
  ["M9", 75.546, 71.170],
  ["M9", 188.946, 71.170],
  ["M9", 183.546, 71.170],
  ["M9", 178.146, 71.170],
  ["M9", 172.746, 71.170],
  ["M9", 291.546, 71.170],
  ["M9", 286.146, 71.170],
  ["M9", 280.746, 71.170],
  ["M9", 275.346, 71.170],
  ["M9", 388.746, 71.170],
  ["M9", 383.346, 71.170],
  ["M9", 377.946, 71.170],
  ["M9", 372.546, 71.170],
  ["M9", 491.346, 71.170],
  ["M9", 485.946, 71.170],
  ["M9", 480.546, 71.170],
  ["M9", 475.146, 71.170],
  ["M9", 588.546, 71.170],
  ["M9", 583.146, 71.170],
  ["M9", 577.746, 71.170],
  ["M9", 572.346, 71.170],
  ["M9", 691.146, 71.170],
  ["M9", 685.746, 71.170],
  ["M9", 680.346, 71.170],
  ["M9", 674.946, 71.170],
  ["M9", 788.346, 71.170],
  ["M9", 782.946, 71.170],
  ["M9", 777.546, 71.170],
  ["M9", 772.146, 71.170],
  ["M9", 890.946, 71.170],
  ["M9", 885.546, 71.170],
  ["M9", 880.146, 71.170],
  ["M9", 874.746, 71.170],
  ["M9", 988.146, 71.170],
  ["M9", 982.746, 71.170],
  ["M9", 977.346, 71.170],
  ["M9", 1090.746, 71.170],
  ["M9", 1085.346, 71.170],
  ["M9", 1079.946, 71.170],
  ["M9", 1074.546, 71.170],
  ["M9", 1187.946, 71.170],
  ["M9", 1182.546, 71.170],
  ["M9", 1177.146, 71.170],
]
sources.VSS = [
  ["M9", 89.046, 21.170],
  ["M9", 83.646, 21.170],
  ["M9", 78.246, 21.170],
  ["M9", 72.846, 21.170],
  ["M9", 191.646, 21.170],
  ["M9", 186.246, 21.170],
  ["M9", 180.846, 21.170],
  ["M9", 175.446, 21.170],
  ["M9", 288.846, 21.170],
  ["M9", 283.446, 21.170],
  ["M9", 278.046, 21.170],
  ["M9", 272.646, 21.170],
  ["M9", 391.446, 21.170],
  ["M9", 386.046, 21.170],
  ["M9", 380.646, 21.170],
  ["M9", 375.246, 21.170],
  ["M9", 488.646, 21.170],
  ["M9", 483.246, 21.170],
  ["M9", 477.846, 21.170],
  ["M9", 472.446, 21.170],
  ["M9", 591.246, 21.170],
  ["M9", 585.846, 21.170],
  ["M9", 580.446, 21.170],
  ["M9", 575.046, 21.170],
  ["M9", 688.446, 21.170],
  ["M9", 683.046, 21.170],
  ["M9", 677.646, 21.170],
  ["M9", 672.246, 21.170],
  ["M9", 791.046, 21.170],
  ["M9", 785.646, 21.170],
  ["M9", 780.246, 21.170],
  ["M9", 774.846, 21.170],
  ["M9", 888.246, 21.170],
  ["M9", 882.846, 21.170],
  ["M9", 877.446, 21.170],
  ["M9", 990.846, 21.170],
  ["M9", 985.446, 21.170],
  ["M9", 980.046, 21.170],
  ["M9", 974.646, 21.170],
  ["M9", 1088.046, 21.170],
  ["M9", 1082.646, 21.170],
  ["M9", 1077.246, 21.170],
  ["M9", 1190.646, 21.170],
  ["M9", 1185.246, 21.170],
  ["M9", 1179.846, 21.170],
  ["M9", 1174.446, 21.170],
  ["M9", 40.446, 71.170],
  ["M9", 35.046, 71.170],
  ["M9", 29.646, 71.170],
  ["M9", 24.246, 71.170],
  ["M9", 137.646, 71.170],
  ["M9", 132.246, 71.170],
  ["M9", 126.846, 71.170],
  ["M9", 240.246, 71.170],
  ["M9", 234.846, 71.170],
  ["M9", 229.446, 71.170],
  ["M9", 224.046, 71.170],
  ["M9", 337.446, 71.170],
  ["M9", 332.046, 71.170],
  ["M9", 326.646, 71.170],
  ["M9", 440.046, 71.170],
  ["M9", 434.646, 71.170],
  ["M9", 429.246, 71.170],
  ["M9", 423.846, 71.170],
  ["M9", 537.246, 71.170],
  ["M9", 531.846, 71.170],
  ["M9", 526.446, 71.170],
  ["M9", 639.846, 71.170],
  ["M9", 634.446, 71.170],
  ["M9", 629.046, 71.170],
  ["M9", 623.646, 71.170],
  ["M9", 737.046, 71.170],
  ["M9", 731.646, 71.170],
  ["M9", 726.246, 71.170],
  ["M9", 839.646, 71.170],
  ["M9", 834.246, 71.170],
  ["M9", 828.846, 71.170],
  ["M9", 823.446, 71.170],
  ["M9", 936.846, 71.170],
  ["M9", 931.446, 71.170],
  ["M9", 926.046, 71.170],
  ["M9", 1039.446, 71.170],
  ["M9", 1034.046, 71.170],
  ["M9", 1028.646, 71.170],
  ["M9", 1023.246, 71.170],
  ["M9", 1142.046, 71.170],
  ["M9", 1136.646, 71.170],
  ["M9", 1131.246, 71.170],
  ["M9", 1125.846, 71.170],
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each segment of the top ends in a lockup latch, open while its test clock is low, ahead of the first tile's chain"

# resets
[[crossing]]
scheme = "reset"
from = ["prst_n"]
stages = 3
modes = ["func"]
reason = "prst_n is asynchronous and passes the three-stage synchronizer u_prst_sync on pclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_sync.u_hrst_sync.*"]
modes = ["func"]
reason = "hresetn is timed on hclk and reaches pclk only through the two-stage synchronizer u_hrst_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_prst_sync.*", "u_reset_sync.u_hrst_sync.*", "u_reset_sync.u_prst_h_sync.*"]
reason = "each domain's synchronized reset enters the other, and is echoed back, through a two-stage synchronizer"

# configuration, hclk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.config_request*", "u_timeout_prescaler.request*"]
reason = "request toggles, each into a two-stage synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_slice*.held_bifurcation*", "u_slice*.held_steer*", "u_slice*.held_target_rate*", "u_slice*.held_target_width*", "u_slice*.held_hot_reset*", "u_slice*.held_disable*", "u_slice*.held_retrain*", "u_timeout_prescaler.held_prescale*", "u_timeout_prescaler.held_fast_train*"]
reason = "held configuration, stable while its request toggle passes the synchronizer, and loaded on pclk only by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.config_ack*", "u_timeout_prescaler.ack*"]
reason = "acknowledge toggles back to hclk, each into a two-stage synchronizer"

# status and events, pclk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.status_request*"]
reason = "snapshot request toggle into a two-stage synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_slice*.held_state*", "u_slice*.held_width*", "u_slice*.held_rate*", "u_slice*.held_reversed*", "u_slice*.held_link_up*", "u_slice*.held_sts_bifurcation*", "u_slice*.held_pending*", "u_slice*.held_cfg_valid*"]
reason = "held status snapshot, stable while its request toggle passes the synchronizer, and loaded on hclk only by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.status_ack*"]
reason = "snapshot acknowledge toggle back to pclk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.event_toggle*"]
reason = "one toggle per link event, each into a two-stage synchronizer on hclk"
