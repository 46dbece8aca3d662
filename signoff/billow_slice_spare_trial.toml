# Trial of a metal-only change through release 1.4's spares (README, section Release 1.4): release 1.4's slice
# configuration, on the trial's layout and its changed RTL, held to release 1.4's slice cell for cell. No release
# carries this change.
include = "signoff/billow_slice.limits.toml"
design = "designs/billow_slice_spare_trial.json"

[files]
synth = "build/metal_trial/slice/synth/billow_slice.v"
def = "build/billow_slice_spare/results/asap7/billow_slice/metal_trial/6_final.def"
gds = "build/billow_slice_spare/results/asap7/billow_slice/metal_trial/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/billow_slice_spare.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/billow_slice_spare.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/metal_trial/src/tb/macros/fakeram_256x128.v"]

# The spine's memories, for the top-level bench that tests the slice where it stands
[[macro]]
name = "fakeram7_2048x39"
model = ["build/metal_trial/src/tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/metal_trial/src/tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, the chains are stitched after global placement and reordered by clock leaf after the tree"

# Slice port budgets of release 1.4: release 1.3's, with each group's least input delay from release 1.4's flat timing at FF
# less the 5 ps hold margin (constraints document, section on slice budgets). For each key the first entry whose name
# matches binds, so every group stands ahead of its mode's "*" entry, which gives the rest of the ports and the driver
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
output_ns = [0.0, 0.615]
optional = true

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.025, 0.655]
output_ns = [0.0, 0.480]
optional = true

[[timing.port]]
name = "ti_req_*"
modes = ["func"]
input_ns = [0.045, 0.440]
output_ns = [0.0, 0.625]
optional = true

[[timing.port]]
name = "ti_rsp_*"
modes = ["func"]
input_ns = [0.015, 0.560]
output_ns = [0.0, 0.545]
optional = true

[[timing.port]]
name = "dec_cw_*"
modes = ["func"]
input_ns = [0.010, 0.560]
output_ns = [0.0, 0.660]
optional = true

[[timing.port]]
name = "dec_pix_*"
modes = ["func"]
input_ns = [0.095, 0.485]
output_ns = [0.0, 0.630]
optional = true

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.050, 0.605]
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
input_ns = [0.025, 7.905]
optional = true

[[timing.port]]
name = "ti_req_*"
modes = ["shift"]
input_ns = [0.045, 7.905]
optional = true

[[timing.port]]
name = "ti_rsp_*"
modes = ["shift"]
input_ns = [0.015, 7.905]
optional = true

[[timing.port]]
name = "dec_cw_*"
modes = ["shift"]
input_ns = [0.010, 7.905]
optional = true

[[timing.port]]
name = "dec_pix_*"
modes = ["shift"]
input_ns = [0.095, 7.905]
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
start = "build/billow_slice_spare/results/asap7/billow_slice/base/6_final.def"
keep = ["base_layers", "outline", "pins", "pin_order"]
reason = "the trial makes its change on metal alone, through two of release 1.4's spares, so every cell of release 1.4's slice, fill and taps included, stays where it was"

# Release 1.4's target: within 2% of release 1.3's 19.16 mW on the power run, under release 1.3's goal of 28.5 mW
[[goal]]
figure = "power_mw"
max = 19.54
