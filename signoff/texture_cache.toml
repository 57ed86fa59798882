include = ["signoff/texture_cache.limits.toml", "signoff/texture_cache.power.toml"]
design = "design.json"
# at about 125,000 placed cells the mutant proofs convert the whole design first, which took
# over 15 minutes whenever another check shared the machine
patience = 6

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only transfer type bit 1 tells an active transfer from idle, and every write field lies in bits 1:0 of byte lane 0, so write data bits 31:2 are never read"

# held counter copies come first, so the synchroniser entry below does not take them
[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.hit_count_held*", "u_status_crossing.decode_count_held*"]
reason = "counter copies are held in the gpu domain and captured in the fabric domain only when the synchronized publish toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_crossing.*", "u_ahb_control.control_counter_enable", "u_ahb_control.control_intake_enable"]
reason = "enables, invalidate and clear toggles, publish request and acknowledge, and status bits each pass a two-stage sync_cell"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["gpu_rst_n"]
to = ["u_gpu_reset_sync.first_stage", "u_gpu_reset_sync.second_stage"]
reason = "asserted asynchronously, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.first_stage", "u_fabric_reset_sync.second_stage"]
reason = "asserted asynchronously, released through the two-stage reset synchronizer"
