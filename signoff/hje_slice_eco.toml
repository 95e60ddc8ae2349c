include = "signoff/hje_slice.limits.toml"
design = "designs/hje_slice_eco.json"

[files]
synth = "build/hje_slice_eco/synth.v"
odb = "build/hje_slice_eco/final.odb"
gds = "build/hje_slice_eco/final.gds"

# The ECO starts from the routed pre-ECO slice. The cells it removes are the old
# bucket select in front of the directory address pins and the field register, with
# their hold buffers, and no start cell may move. The except list and the goal's
# cell count are written by scripts/eco_frozen.py from the ECO's apply report
# (make eco-frozen-write), and make signoff checks them against it.
[frozen]
start = "build/hje_slice/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_21775_", "_21776_", "_21777_", "_21778_", "_21779_", "_21780_", "_21781_",
  "_21782_", "_21783_", "_21784_", "_21785_", "_21786_", "_21787_", "_21788_",
  "_25524_", "_25525_", "hold3753", "hold3757", "hold3778", "hold3819", "hold4476",
  "hold4477", "hold4831", "hold5364"
]
reason = "the old bucket select (key bits and clear address) in front of the directory address pins and the field register, replaced by the CRC-32 fold"

[[mode]]
name = "func"
sdc = ["constraints/hje_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hje_slice_shift.sdc"]

# spine budgets: the spine takes 60% of the period, so the slice keeps 375 ps a side
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5628]
output_ns = [0.0, 0.5628]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift, a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# entry store
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# bucket directory
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# link store
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_data[2]", "cfg_data[3]", "cfg_data[7]", "cfg_data[11]", "cfg_data[15]", "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "reserved bits of the program word; the slice's join, hash and slot fields use the other eleven"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement, and scan_en is low in functional mode"

[power]
workload = "test=chain_step"

# ECO size: cells added, removed and moved, at most 3% of the 24,583 standard cells
# (taps included, fill not) of the routed pre-ECO slice
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_removed + cells_moved) * 100.0 / 24583"
max = 3
