include = ["signoff/texture_cache.limits.toml", "signoff/texture_cache.power.toml"]
design = "design.json"

[vars]
layout = "build/layout"

[files]
synth = "build/synth/texture_cache.synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/texture_cache.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/texture_cache.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan chain ends, timed in both modes because the scan inputs of the flip-flops
# keep their checks whatever scan_en holds
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# in shift every functional port keeps a delay of 400 ps or more of its 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_crossing.*"]
reason = "enables, invalidate and clear toggles, publish request and acknowledge, and status bits each pass a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.*hit_count_held*", "u_status_crossing.*decode_count_held*"]
reason = "counter copies are held in the gpu domain and captured in the fabric domain only when the synchronized publish toggle changes"
