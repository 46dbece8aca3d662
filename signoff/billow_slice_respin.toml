# Release 1.6's slice: release 1.4's layout, signed off against release 1.6's port budgets
include = "signoff/billow_slice.limits.toml"
design = "designs/billow_slice_spare.json"

[files]
synth = "build/billow_slice_spare/synth/billow_slice.v"
def = "build/billow_slice_spare/results/asap7/billow_slice/base/6_final.def"
gds = "build/billow_slice_spare/results/asap7/billow_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/billow_slice_respin.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/billow_slice_respin.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/billow_lp/src/tb/macros/fakeram_256x128.v"]

# The spine's memories, for the top-level bench that tests the slice where it stands
[[macro]]
name = "fakeram7_2048x39"
model = ["build/billow_lp/src/tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/billow_lp/src/tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, the chains are stitched after global placement and reordered by clock leaf after the tree"

# Slice port budgets of release 1.6, rebudgeted from release 1.6's flat timing (constraints document, section on slice
# budgets). For each key the first entry whose name matches binds, so every group stands ahead of its mode's "*"
# entry, which gives the rest of the ports and the driver
[[timing.port]]
name = "enc_pix_*"
modes = ["func"]
input_ns = [0.010, 0.490]
output_ns = [0.0, 0.615]
optional = true

[[timing.port]]
name = "enc_cw_*"
modes = ["func"]
input_ns = [0.075, 0.565]
output_ns = [0.0, 0.640]
optional = true

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.015, 0.690]
output_ns = [0.0, 0.480]
optional = true

[[timing.port]]
name = "ti_req_*"
modes = ["func"]
input_ns = [0.025, 0.440]
output_ns = [0.0, 0.655]
optional = true

[[timing.port]]
name = "ti_rsp_*"
modes = ["func"]
input_ns = [0.005, 0.560]
output_ns = [0.0, 0.545]
optional = true

[[timing.port]]
name = "dec_cw_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.660]
optional = true

[[timing.port]]
name = "dec_pix_*"
modes = ["func"]
input_ns = [0.075, 0.485]
output_ns = [0.0, 0.630]
optional = true

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.050, 0.750]
output_ns = [0.0, 0.545]
optional = true

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.010, 0.670]
output_ns = [0.0, 0.695]
optional = true

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "enc_pix_*"
modes = ["shift"]
input_ns = [0.010, 7.905]
optional = true

[[timing.port]]
name = "enc_cw_*"
modes = ["shift"]
input_ns = [0.075, 7.905]
optional = true

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.015, 7.905]
optional = true

[[timing.port]]
name = "ti_req_*"
modes = ["shift"]
input_ns = [0.025, 7.905]
optional = true

[[timing.port]]
name = "ti_rsp_*"
modes = ["shift"]
input_ns = [0.005, 7.905]
optional = true

[[timing.port]]
name = "dec_cw_*"
modes = ["shift"]
input_ns = [0.0, 7.905]
optional = true

[[timing.port]]
name = "dec_pix_*"
modes = ["shift"]
input_ns = [0.075, 7.905]
optional = true

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.050, 7.905]
optional = true

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.010, 7.905]
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.905]
output_ns = [0.0, 7.905]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[frozen]
start = "build/billow_slice/results/asap7/billow_slice/base/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "release 1.6 takes release 1.4's slice, which keeps release 1.1's slice outline, pin shapes and pin order, so that release 1.6 is a drop-in replacement at 1,100 MHz for releases 1.1, 1.3, 1.4 and 1.5"

# Release 1.4's target, which its slice keeps: within 2% of release 1.3's 19.16 mW on the power run
[[goal]]
figure = "power_mw"
max = 19.54
