include = "signoff/billow_slice_1200.limits.toml"
design = "designs/billow_slice_1200.json"

[files]
synth = "build/billow_slice_1200/synth/billow_slice.v"
def = "build/billow_slice_1200/results/asap7/billow_slice/base/6_final.def"
gds = "build/billow_slice_1200/results/asap7/billow_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/billow_slice_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/billow_slice_1200.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/billow_top_eco/src/tb/macros/fakeram_256x128.v"]

# The spine's memories, for the top-level bench that tests the slice where it stands
[[macro]]
name = "fakeram7_2048x39"
model = ["build/billow_top_eco/src/tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/billow_top_eco/src/tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# Slice port budgets of the 1,200 MHz grade (constraints document, 1,200 MHz grade); every group below only
# tightens the first entry
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "enc_pix_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.565]
optional = true

[[timing.port]]
name = "enc_cw_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.605]
optional = true

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.455]
optional = true

[[timing.port]]
name = "ti_req_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.570]
optional = true

[[timing.port]]
name = "ti_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.507]
optional = true

[[timing.port]]
name = "dec_cw_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.565]
optional = true

[[timing.port]]
name = "dec_pix_*"
modes = ["func"]
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.555]
optional = true

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.507]
optional = true

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.633]
output_ns = [0.0, 0.630]
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.910]
output_ns = [0.0, 7.910]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The grade is a drop-in replacement for release 1.1's slice
[frozen]
start = "build/billow_slice/results/asap7/billow_slice/base/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the 1,200 MHz grade keeps release 1.1's slice outline, pin shapes and pin order, so that either grade's slice fits the same top"
