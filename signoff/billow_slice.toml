include = "signoff/billow_slice.limits.toml"
design = "designs/billow_slice.json"

[files]
synth = "build/billow_slice/synth/billow_slice.v"
def = "build/billow_slice/results/asap7/billow_slice/base/6_final.def"
gds = "build/billow_slice/results/asap7/billow_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/billow_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/billow_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The spine's memories, for the top-level bench that tests the slice where it stands
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# Slice port budgets start at 60% of the period and are rebudgeted once from flat timing
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Branches that no sequence at the ports reaches
[[coverage.exclude]]
module = "receive_buffer"
text = ["else if (push && pop && spare_valid)"]
reason = "in_ready is registered low whenever the spare register fills, so no word is pushed while the spare holds one"

[[coverage.exclude]]
module = "rate_control"
text = ["assign stored_q = (response_q == 4'd15)"]
reason = "slices write q of 0 to 14 only, and a frame reads the index only after a completed frame of its height has written every entry it reads, so a q of 15 exists only in power-up contents that no run reads"
