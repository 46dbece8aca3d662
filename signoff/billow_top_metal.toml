# Release 1.5: release 1.4's routed top, after its timing ECO, with the change of a read error on metal alone
include = ["signoff/billow_top_eco.limits.toml", "signoff/billow_top.bumps.toml"]
design = "designs/billow_top_metal.json"

[files]
synth = "build/billow_metal/top/synth/billow_top.v"
def = "build/billow_top_spare/results/asap7/billow_top/metal/6_final.def"
gds = "build/billow_top_spare/results/asap7/billow_top/metal/6_final_assembled.gds"

[[mode]]
name = "func"
sdc = ["constraints/billow_top_spare.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/billow_top_spare.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/billow_metal/src/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/billow_metal/src/tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/billow_metal/src/tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "billow_slice"
lef = "build/billow_slice_spare/abstract/billow_slice.lef"
gds = "build/billow_slice_spare/results/asap7/billow_slice/base/6_final.gds"
report = "build/signoff/billow_slice_spare/report.json"
lib = { slow = "build/billow_slice_spare/abstract/billow_slice_ss.lib", typical = "build/billow_slice_spare/abstract/billow_slice_tt.lib", fast = "build/billow_slice_spare/abstract/billow_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, the chains are stitched after global placement and reordered by clock leaf after the tree"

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

[frozen]
start = "build/billow_top_spare/results/asap7/billow_top/base/7_eco.def"
keep = ["base_layers", "clock_tree", "outline", "pins", "pin_order"]
reason = "release 1.5 is made on metal alone through release 1.4's spares, so every cell of release 1.4's top, fill and taps included, its clock tree, outline and pins stay as release 1.4 signed them off"

# Release 1.5's goals: power within 0.5% of release 1.4's 103.76 mW, no cell changed, and at most 0.5% of
# release 1.4's 24,611 nets routed again
[[goal]]
figure = "power_mw"
max = 104.28

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 123

# Planted faults of release 1.5's function, each caught by the bench
[[fault]]
name = "release15_on_errors_case"
build = "make metal-src && sed -i 's#\"+test=reads [^\"]*\"#\"+test=errors\"#' designs/billow_top_metal.json"
fails = "bench:run/test=errors"

[[fault]]
name = "release14_on_readerror_case"
build = "make lp-src metal-src && sed -i -e 's#build/billow_metal/src/rtl/#build/billow_lp/src/rtl/#' -e 's#\"+test=reads [^\"]*\"#\"+test=readerror\"#' designs/billow_top_metal.json"
fails = "bench:run/test=readerror"

[[fault]]
name = "read_error_dropped"
build = "make metal-src && patch -d build/billow_metal/src -p1 --batch < tests/faults/read_error_dropped.patch"
fails = "bench:run/test=reads,cases=referrors,readerror,readwrite,firstbeat,readreset,readbadpacket"
