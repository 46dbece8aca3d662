include = ["signoff/billow_top_eco.limits.toml", "signoff/billow_top.bumps.toml"]
design = "designs/billow_top_eco.json"

[files]
synth = "build/billow_top_eco/synth/billow_top.v"
def = "build/billow_top_eco/final/billow_top.def"
gds = "build/billow_top_eco/final/billow_top_assembled.gds"

[[mode]]
name = "func"
sdc = ["build/billow_top_eco/src/constraints/billow_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/billow_top_eco/src/constraints/billow_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/billow_top_eco/src/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/billow_top_eco/src/tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/billow_top_eco/src/tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "billow_slice"
lef = "build/billow_slice/abstract/billow_slice.lef"
gds = "build/billow_slice/results/asap7/billow_slice/base/6_final.gds"
lib = { slow = "build/billow_slice/abstract/billow_slice_ss.lib", typical = "build/billow_slice/abstract/billow_slice_tt.lib", fast = "build/billow_slice/abstract/billow_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# Ports that the specification gives no budget: reset and scan, at 60% of the period
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Branches that no sequence at the ports reaches
[[coverage.exclude]]
module = "receive_buffer"
text = ["else if (push && pop && spare_valid)"]
reason = "in_ready is registered low whenever the spare register fills, so no word is pushed while the spare holds one"

[[coverage.exclude]]
module = "rate_control"
text = ["assign stored_q = (response_q == 4'd15)"]
reason = "slices write q of 0 to 14 only, and a frame reads the index only after a completed frame of its height has written every entry it reads, so a q of 15 exists only in power-up contents that no run reads"

# Every beat holds the even word of its pair in its lower half, so the lower strobes are always set
[[allow]]
what = "constant_output"
names = ["fab_wstrb[0]", "fab_wstrb[1]", "fab_wstrb[2]", "fab_wstrb[3]", "fab_wstrb[4]", "fab_wstrb[5]", "fab_wstrb[6]", "fab_wstrb[7]"]
reason = "a write beat always carries the even word of its pair in bits 63:0 (interface document, Memory image), so WSTRB bits 7:0 are tied high"

# The ECO starts from release 1.0's routed top
[frozen]
start = "build/billow_top/results/asap7/billow_top/base/7_eco.def"
keep = ["placement", "outline", "pins", "pin_order", "clock_tree"]
reason = "release 1.1 is an ECO of release 1.0's routed top, whose cells, outline, pins and clock tree stay; the ECO's change list names what it removes from them or adds to them"
except = [
  # The old next-state logic of u_parser.cfg_ref, which its new cone replaces and which has no other load
  "_26082_", "_26083_", "_26084_", "_26085_", "_26086_", "_26087_",
  "_26088_", "_26089_", "_26090_", "_26091_", "_26092_", "_26093_",
  # The error response inputs and the error status output
  "fab_bresp[0]", "fab_bresp[1]", "fab_rresp[0]", "fab_rresp[1]",
  "bl_stat_err[0]", "bl_stat_err[1]",
  # The new registers, which join leaf nets of the tree as it stands
  "u_axi_read.read_error$_SDFF_PP0_", "u_axi_write.write_error$_SDFF_PP0_",
  "u_dist.bl_stat_err[0]$_SDFF_PP0_", "u_dist.bl_stat_err[1]$_SDFF_PP0_",
]

# The ECO's own targets (architecture, Release 1.1): no cell of release 1.0 moves, at most 150 cells are added and
# 50 removed, and at most 2% of release 1.0's 25,606 nets are routed anew
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 512
